# ==============================================================================
# fix_layout.tcl
# Reset order fix in metal on a finished layout
# ==============================================================================

# For a layout made from an RTL without the fix (the portrait derivative and
# the 56 GS/s grade), with the same rewiring as the fixed revisions
# (rewire.tcl, then mend.tcl).
source [file join [file dirname [info script]] .. .. flow common.tcl]

set stage_start [clock milliseconds]
set ::clock_tree_built 1
read_libraries
read_db [flow_file FIX_START_DB]
read_constraints

set block [ord::get_db_block]

# ==============================================================================
# Free spares
# ==============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [regexp "^$::spare_prefix\\d+_\\d+_(lo|hi)\$" [$net getName]]}]
}

# A spare is free while every input is on a tie net and no output drives
# anything.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {![is_tie_net $net]} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^$spare_prefix\\d+_\\d+_\[a-z0-9\]+_\\d+\$" [$inst getName]] && [is_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# ==============================================================================
# Rewiring
# ==============================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set_global_routing_layer_adjustment M6 $route_adjustment_m6
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# The spares are held against repair, as are the port nets. Each pin that
# the fix moves is freed for the move and held again afterwards.
set held [dict create]
proc move_pin {iterm net} {
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      dict set ::held $object 1
      $object setDoNotTouch 0
    }
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

set used {}
source [file join [file dirname [info script]] rewire.tcl]
source [file join [file dirname [info script]] mend.tcl]

foreach object [dict keys $held] {
  $object setDoNotTouch 1
}

# ==============================================================================
# Routing
# ==============================================================================

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "fix: [dict size $touched] nets to route again"

set violations_report [file join $flow_dir reports fix_route.drc.rpt]
file delete $violations_report
tee -variable route_log [list detailed_route -output_drc $violations_report \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1]

set violations -1
foreach line [split $route_log "\n"] {
  if {[regexp $::message(drc_count) $line -> count]} {
    set violations $count
  }
}
if {$violations < 0} {
  error "the router's log gives no count of violations"
}
puts "fix: $violations router violations, report $violations_report"

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  puts [join [lrange $unrouted 0 19] "\n"]
  error "[llength $unrouted] nets have no wires"
}

set antenna_report [file join $flow_dir reports fix_route.antenna.rpt]
tee -variable antenna_log [list check_antennas -report_file $antenna_report]
set antenna_nets -1
foreach line [split $antenna_log "\n"] {
  if {[regexp $::message(antenna_count) $line -> count]} {
    set antenna_nets $count
  }
}
if {$antenna_nets < 0} {
  error "check_antennas gave no count of violating nets"
}
puts "fix: $antenna_nets nets break an antenna rule"
check_placement -verbose

# ==============================================================================
# Results
# ==============================================================================

write_db [file join $flow_dir 7_finish.odb]
write_def [file join $flow_dir final.def]
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] [file join $flow_dir final.v]

set channel [open [file join $flow_dir used_spares.txt] w]
puts $channel "# Spares used by the reset order fix: instance, master, origin in um, role, detail"
foreach entry $used {
  lassign $entry inst role detail
  lassign [$inst getLocation] x y
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [dbu_to_microns $x]] \
    [format %.3f [dbu_to_microns $y]] $role $detail] " "]
}
close $channel

report_extracted_timing 7_finish_fixed
if {$violations > 0 || $antenna_nets > 0} {
  error "$violations router violations and $antenna_nets antenna nets remain"
}
puts "fix: [expr {([clock milliseconds] - $stage_start) / 1000}] s"
