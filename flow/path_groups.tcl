# ==============================================================================
# path_groups.tcl
# Setup slack of a stage database by cause group
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# A report left from an earlier run must not stand for this one.
set report [flow_input PATH_GROUPS_REPORT]
file delete $report

set database [flow_file PATH_GROUPS_DB]
set clocks   [flow_input PATH_GROUPS_CLOCKS]
set spef     [expr {[info exists ::env(PATH_GROUPS_SPEF)] ? $::env(PATH_GROUPS_SPEF) : ""}]

if {$clocks ni {ideal propagated}} {
  error "PATH_GROUPS_CLOCKS is $clocks, not ideal or propagated"
}
if {$spef ne ""} {
  set spef [flow_file PATH_GROUPS_SPEF]
}

# ==============================================================================
# Design
# ==============================================================================

foreach path [flow_input FLOW_LIBS_SS] {
  read_liberty $path
}
read_liberty [flow_file FLOW_SRAM_LIB]
read_db $database
set_wire_values

# The clock tree stage estimates its clock wires on M5 and its trunks on
# their own layers, so a built tree is estimated the same way here.
if {$clocks eq "propagated" && $spef eq ""} {
  set_wire_rc -clock -layer $clock_estimate_layer
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
}

proc load_parasitics {} {
  if {$::spef ne ""} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}

# The port budgets of a built tree follow its mean clock arrival, so the
# wires are in place before the constraints are read. They are loaded again
# afterwards, because a load that the SDC sets is not timed until then.
load_parasitics
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_constraints
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
load_parasitics

# ==============================================================================
# Object sets
# ==============================================================================

# The SRAMs are found by master, because tie cells beside them carry the
# macro's name with a suffix.
set sets [dict create reconcile {} crossbar {} config {} sram {} other_start {} other_end {}]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] eq $sram_master} {
    dict lappend sets sram $cell
  } elseif {[regexp {^g_slice\[\d+\]\.g_half\[\d+\]\.u_reconcile\.sum_q\[} $name]} {
    dict lappend sets reconcile $cell
    dict lappend sets other_start $cell
  } elseif {[string match u_crossbar.* $name]} {
    dict lappend sets crossbar $cell
    dict lappend sets other_start $cell
  } elseif {[string match u_config.* $name]} {
    dict lappend sets config $cell
  } else {
    dict lappend sets other_start $cell
    dict lappend sets other_end $cell
  }
}

set slice_ports {}
set other_inputs {}
foreach port [all_inputs] {
  if {[string match slice_data* [get_full_name $port]]} {
    lappend slice_ports $port
  } else {
    lappend other_inputs $port
  }
}
set lane_ports {}
set other_outputs {}
foreach port [all_outputs] {
  if {[string match lane_* [get_full_name $port]]} {
    lappend lane_ports $port
  } else {
    lappend other_outputs $port
  }
}

set reconcile   [dict get $sets reconcile]
set crossbar    [dict get $sets crossbar]
set config      [dict get $sets config]
set sram        [dict get $sets sram]
set other_start [dict get $sets other_start]
set other_end   [dict get $sets other_end]

# ==============================================================================
# Groups
# ==============================================================================

# A path belongs to the first group that takes it, so every group is a union
# of start and end sets that exclude the groups above it.
#   reconcile  any start to a reconcile sum register
#   crossbar   a start outside u_config to a crossbar register
#   table      a u_config start to any end but the sum registers, or any
#              other start to a u_config end (the write-side fanout of the
#              command word and the read-back multiplexer)
#   slice      a slice_data port to an end outside the groups above
#   lane       a start outside u_config and the slice ports to a lane port
#   sram       an SRAM start or end, outside the groups above
#   other      the rest
set not_config_start [concat $other_start $sram $slice_ports $other_inputs]
set plain_end        [concat $other_end $sram $lane_ports $other_outputs]
set groups [list \
  reconcile [list [list all $reconcile]] \
  crossbar  [list [list $not_config_start $crossbar]] \
  table     [list [list $config [concat $crossbar $config $plain_end]] \
                  [list $not_config_start $config]] \
  slice     [list [list $slice_ports $plain_end]] \
  lane      [list [list [concat $other_start $sram $other_inputs] $lane_ports]] \
  sram      [list [list $sram [concat $other_end $sram $other_outputs]] \
                  [list [concat $other_start $other_inputs] $sram]] \
  other     [list [list [concat $other_start $other_inputs] [concat $other_end $other_outputs]]]]

# Setup paths of one start and end set, the worst on each end. An empty set
# leaves the query out, because find_timing_paths takes no -from or -to as
# every start or end.
proc group_paths {from to slack_max count} {
  if {$from eq "" || $to eq ""} {
    return {}
  }
  set options [list -path_delay max -endpoint_path_count 1 -group_path_count $count -sort_by_slack]
  if {$from ne "all"} {
    lappend options -from $from
  }
  if {$to ne "all"} {
    lappend options -to $to
  }
  if {$slack_max ne ""} {
    lappend options -slack_max $slack_max
  }
  return [find_timing_paths {*}$options]
}

# ==============================================================================
# Groups' slack
# ==============================================================================

set lines [list [format "%-10s %10s %8s  %s" group worst_ps failing "worst path"]]
set failing_union [dict create]
set group_worst ""
foreach {group parts} $groups {
  set worst ""
  set worst_path ""
  set failing [dict create]
  foreach part $parts {
    lassign $part from to
    foreach path [group_paths $from $to "" 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_path $path
      }
    }
    foreach path [group_paths $from $to 0 1000000] {
      if {[get_property $path slack] < 0} {
        set endpoint [get_full_name [get_property $path endpoint]]
        dict set failing $endpoint 1
        dict set failing_union $endpoint 1
      }
    }
  }
  if {$worst eq ""} {
    lappend lines [format "%-10s %10s %8s  %s" $group empty - -]
    puts "path_groups: $group empty"
    continue
  }
  set start [get_full_name [get_property $worst_path startpoint]]
  set end [get_full_name [get_property $worst_path endpoint]]
  lappend lines [format "%-10s %10.1f %8d  %s -> %s" $group $worst [dict size $failing] $start $end]
  puts [format "path_groups: %-10s %8.1f ps %6d failing" $group $worst [dict size $failing]]
  if {$group_worst eq "" || $worst < $group_worst} {
    set group_worst $worst
  }
}

# ==============================================================================
# Cover
# ==============================================================================

# The groups must hold the design's worst path and every failing end, else a
# set above has lost some ends, and no report is written.
set design_worst [worst_slack -max]
set design_failing [dict create]
foreach path [group_paths all all 0 1000000] {
  if {[get_property $path slack] < 0} {
    dict set design_failing [get_full_name [get_property $path endpoint]] 1
  }
}
if {$group_worst eq "" || abs($group_worst - $design_worst) > 0.05} {
  error "the groups' worst slack $group_worst ps is not the design's $design_worst ps"
}
if {[lsort [dict keys $failing_union]] ne [lsort [dict keys $design_failing]]} {
  error "the groups hold [dict size $failing_union] failing ends, the design [dict size $design_failing]"
}
lappend lines "" [format "%-10s %10.1f %8d" design $design_worst [dict size $design_failing]]

# ==============================================================================
# Report
# ==============================================================================

set channel [open $report w]
puts $channel "database     $database"
puts $channel "constraints  [flow_input FLOW_SDC] at ss"
puts $channel "clocks       $clocks"
puts $channel "parasitics   [expr {$spef ne "" ? $spef : "placement estimate"}]"
puts $channel ""
puts $channel [join $lines "\n"]
close $channel
puts [format "path_groups: design %.1f ps, %d failing ends, report %s" $design_worst [dict size $design_failing] $report]
