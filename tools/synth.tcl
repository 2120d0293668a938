# ==============================================================================
# synth.tcl
# gatesyn script for andernach_tpl at the slow corner
# ==============================================================================

set top      $env(SYNTH_TOP)
set out      $env(SYNTH_DIR)

set_thread_count $env(SYNTH_THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

# The first library read sets the units (ps, fF). The SRAM view is in ns and pF,
# so it comes last in the list.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# DFFHQx4 has no scan twin. Flops must map to DFFHQN, which the layout swaps
# for SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# ==============================================================================
# Design
# ==============================================================================

set includes {}
foreach dir $env(SYNTH_INCLUDES) {
    lappend includes -include $dir
}
read_rtl -top $top {*}$includes {*}$env(SYNTH_FILES)

# Registers keep their names and polarity, and constant or equal ones stay, so
# that the register-level checks against the RTL pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A speed grade's constraints read the base's from the folder above theirs,
# and an SDC file may read only below DESIGN_HOME besides its own folder.
set env(DESIGN_HOME) [pwd]
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The clock gates and reset synchronizers are placed by hand in the RTL.
set placed [get_cells -hierarchical -filter {ref_name =~ ICG* || ref_name =~ DFFASRHQN*}]
set_dont_touch $placed

# ==============================================================================
# Synthesis
# ==============================================================================

# Paths get 5% more late derate than the constraints give, as room for what
# placement and repair lose. On this design it cost 0.1% of area.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out/stages

write_netlist $out/$top.v

# ==============================================================================
# Reports
# ==============================================================================

report_results                 > $out/results.txt
report_cell_usage              > $out/cell_usage.txt
report_checks -path_count 20   > $out/paths.txt
report_estimate                > $out/estimate.txt

set cells 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}

set summary [open $out/summary.txt w]
puts $summary [format "%-24s %12d" cells $cells]
puts $summary [format "%-24s %12d" macros $macros]
puts $summary [format "%-24s %12.1f" cell_area_um2 $cell_area]
puts $summary [format "%-24s %12.1f" macro_area_um2 $macro_area]
puts $summary [format "%-24s %12d" slvt_cells $slvt]
puts $summary [format "%-24s %12.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "%-24s %12.1f" worst_slack_ps [worst_slack -max]]
close $summary
