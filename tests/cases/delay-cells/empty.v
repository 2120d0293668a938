// ==============================================================================
// empty.v
// File with no module, as a truncated write leaves it
// ==============================================================================

// expect: ^delay-cells: FAIL cannot read the netlist: .*no module
