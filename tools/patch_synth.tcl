# ==============================================================================
# patch_synth.tcl
# gatesyn script for a metal-fix patch in spare kinds
# ==============================================================================

set top  $env(PATCH_TOP)
set out  $env(PATCH_NETLIST)

set_thread_count 1

# ==============================================================================
# Libraries
# ==============================================================================

foreach lib $env(PATCH_LIBS) {
    read_liberty $lib
}

# Every cell but the spare kinds is barred, so that each gate of the patch
# has a spare to stand on.
set barred {}
foreach cell [get_lib_cells */*] {
    set name [get_property $cell name]
    if {[lsearch -exact $env(PATCH_KINDS) $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred

# ==============================================================================
# Design
# ==============================================================================

read_rtl -top $top $env(PATCH_FILE)

synthesize -goal area

write_netlist $out
report_cell_usage > [file rootname $out].cells.txt
