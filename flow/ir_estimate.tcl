# ==============================================================================
# ir_estimate.tcl
# Static IR drop of a placed layout, for sizing the straps
# ==============================================================================

foreach path $::env(FLOW_LEFS) {
  read_lef $path
}
foreach path $::env(IR_LIBS) {
  read_liberty $path
}
read_liberty $::env(FLOW_SRAM_LIB)
read_def $::env(IR_DEF)
read_sdc $::env(FLOW_SDC)
source [file join $::env(FLOW_PLATFORM) setRC.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supply 0.7
set sram_power [expr {$::env(IR_SRAM_MW) * 1e-3}]
set logic_power [expr {$::env(IR_LOGIC_MW) * 1e-3}]

# ==============================================================================
# Power
# ==============================================================================

# The SRAM view carries no power, so each SRAM gets the specification's
# figure. The logic is brought to the signed-off base's power by scaling the
# activity of its nets, which leaves the clocks and leakage as they are.
proc logic_total {} {
  return [lindex [sta::design_power [sta::cmd_scene]] 3]
}
set_power_activity -global -activity 0.1
set first [logic_total]
set_power_activity -global -activity 0.2
set second [logic_total]
set activity [expr {0.1 + 0.1 * ($logic_power - $first) / ($second - $first)}]
if {$activity <= 0} {
  error "the logic draws [format %.1f [expr {$first * 1e3}]] mW at an activity of 0.1, above the [format %.1f [expr {$logic_power * 1e3}]] mW sought"
}
set_power_activity -global -activity $activity
set logic [logic_total]

set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    incr srams
  }
}

# ==============================================================================
# Drop
# ==============================================================================

# The kit's technology view gives M8 and M9 no resistance. Their sheet
# resistance stands in from the extraction rules.
[$tech findLayer M8] setResistance 0.401
[$tech findLayer M9] setResistance 0.401

set report [open $::env(IR_REPORT) w]
puts $report [format "layout        %s" $::env(IR_DEF)]
puts $report [format "logic power   %.1f mW at an activity of %.3f" [expr {$logic * 1e3}] $activity]
puts $report [format "SRAM power    %.1f mW in %d SRAMs" [expr {$srams * $sram_power * 1e3}] $srams]
puts $report "sources       the M9 straps along their length"
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0}]
  tee -variable log [list analyze_power_grid -net $net -source_type STRAPS]
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $log -> drop]} {
    error "no worst drop in the report of $net"
  }
  puts $report [format "%-13s %.2f mV, %.2f%% of %.1f V" $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $supply]
  puts [format "ir: %s %.2f mV, %.2f%%" $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply}]]
}
close $report
