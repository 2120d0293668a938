# ==============================================================================
# fix_timing.tcl
# Timing of a fixed layout with its opened spare gates
# ==============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

set ::clock_tree_built 1
read_libraries
read_db [file join $flow_dir fix_final.odb]
read_constraints

set block [ord::get_db_block]

# ==============================================================================
# Opened gates
# ==============================================================================

# The timer passes no rising edge through a clock gate whose enable is held at
# 1, and a tie-high output is such a constant. In this session alone, never in
# a saved database, each opened gate's enable leaves its tie net for a net of
# its own, so that the used flops are clocked and timed.
set used [dict create]
set channel [open [file join $flow_dir used_spares.txt]]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name master x y role detail
  dict lappend used $role $name
}
close $channel
foreach role {logic flop open} {
  if {![dict exists $used $role]} {
    error "the list of used spares has no $role spare"
  }
}

set index 0
foreach name [dict get $used open] {
  set inst [$block findInst $name]
  set iterm [$inst findITerm ENA]
  set net [odb::dbNet_create $block "sysref_timing_enable_$index"]
  $inst setDoNotTouch 0
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  incr index
}

report_extracted_timing fix_timing

# ==============================================================================
# Patch paths
# ==============================================================================

# Every path into a used flop and into each pin that the fix moved, and every
# path from a used flop
set endpoints {}
foreach name [dict get $used flop] {
  set pin [get_pins $name/D]
  lappend endpoints $pin
}
set unclocked {}
foreach name [dict get $used flop] {
  set path [lindex [find_timing_paths -to [get_pins $name/D] -path_delay max] 0]
  if {$path eq "" || [get_property $path endpoint_clock] eq ""} {
    lappend unclocked $name
  }
}
if {[llength $unclocked] > 0} {
  error "used flops without a clock: $unclocked"
}

foreach name [dict get $used logic] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend endpoints $load
    }
  }
}

set report [file join $flow_dir reports fix_timing.patch.rpt]
file delete $report
set worst_setup ""
set worst_hold ""
foreach {corner kind} {ss max ff min ss min} {
  set paths [find_timing_paths -through $endpoints -path_delay $kind -corner $corner -group_path_count 20]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$kind eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
      set worst_setup $slack
    }
    if {$kind eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
      set worst_hold $slack
    }
  }
  tee -file $report -append -quiet [list report_checks -through $endpoints -path_delay $kind -corner $corner \
    -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}]
}
if {$worst_setup eq "" || $worst_hold eq ""} {
  error "no timed path through the patch"
}
puts [format "fix_timing: patch paths setup slack %.1f ps, hold slack %.1f ps" $worst_setup $worst_hold]

# ==============================================================================
# Slew and capacitance
# ==============================================================================

set limits [file join $flow_dir reports fix_timing.limits.rpt]
tee -file $limits -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violators 0
set channel [open $limits]
while {[gets $channel line] >= 0} {
  if {[regexp {\(VIOLATED\)|VIOLATED} $line]} {
    incr violators
  }
}
close $channel
puts "fix_timing: $violators slew, capacitance or fanout violations, report $limits"

if {$worst_setup < 0 || $worst_hold < 0 || $violators > 0} {
  error "the fixed layout misses timing or a limit"
}
