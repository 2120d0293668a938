// ==============================================================================
// positional.v
// Instance connected by position, whose pins cannot be told apart
// ==============================================================================

// expect: ^delay-cells: FAIL cannot read the netlist: .*positional.v:[0-9]+: instance h1: expected a named pin

module positional (a, y);
  input a;
  output y;

  HB1xp67_ASAP7_75t_R h1 (a, y);
endmodule
