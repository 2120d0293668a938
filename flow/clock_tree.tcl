# ==============================================================================
# clock_tree.tcl
# Clock trees, SRAM clock pins and timing repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

set stage_start [clock milliseconds]
load_stage 3_place
run_hook clock_tree_start

set block [ord::get_db_block]

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# The tree builder would put the SRAMs on a macro tree of their own and clock
# them early, which costs hold at the fast corner. Their clock pins leave the
# tree here and rejoin it below, at the depth of their own registers.
set sram_clock_ports {}
foreach lib_pin [get_lib_pins */$sram_master/*] {
  if {[get_property $lib_pin is_clock]} {
    lappend sram_clock_ports [get_name $lib_pin]
  }
}
set sram_clock_ports [lsort -unique $sram_clock_ports]
if {[llength $sram_clock_ports] == 0} {
  error "the view of $sram_master marks no clock pin"
}

set sram_clock_pins {}
foreach inst [sram_instances] {
  foreach port $sram_clock_ports {
    set iterm [$inst findITerm $port]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$port is not connected"
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "4_cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# ==============================================================================
# Tree
# ==============================================================================

# The kit's clock wire value is that of a thin lower layer. The tree's long
# wires run on M5 to M7, so M5 stands in for every clock wire estimate.
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
estimate_parasitics -placement

unset_dont_use [concat $clock_buffers $clock_root_buffer $sram_clock_buffer]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -apply_ndr none

# ==============================================================================
# SRAM clock pins back on the tree
# ==============================================================================

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Nets below a clock net through buffers alone, that is without passing a
# clock gate, which drive a register clock pin
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The two clock pins of an SRAM load 50 fF, as much as 80 register clock pins,
# which on a shared leaf made it 100 ps late at the slow corner. Each SRAM
# therefore gets a leaf buffer of its own, driven from the net that feeds the
# nearest register leaf, so that it sits at the same depth as its registers.
set leaf_cache [dict create]
set sram_pins [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  dict lappend sram_pins [[$iterm getInst] getName] $entry
}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]

# The SRAM buffers draw more than any other cell. Placed at the leaf buffer of
# their registers, they came to the east end of a channel, where the rails run
# past the last VDD strap and are fed from one side, and one of them set the
# block's worst VDD drop. In a channel each stands at the middle of the
# channel's strap pair nearest to that leaf, within a strap of both rails.
lassign [sram_field] field_west field_east field_top channels
set pair_centres [strap_pair_centres]
proc supply_x {x y} {
  if {$y >= $::field_top} {
    return $x
  }
  foreach channel $::channels {
    lassign $channel west east
    if {$x < $west || $x > $east} {
      continue
    }
    set best $x
    set best_distance ""
    foreach centre $::pair_centres {
      if {$centre > $west && $centre < $east
          && ($best_distance eq "" || abs($centre - $x) < $best_distance)} {
        set best $centre
        set best_distance [expr {abs($centre - $x)}]
      }
    }
    return $best
  }
  return $x
}
dict for {sram entries} $sram_pins {
  lassign [lindex $entries 0] first_pin root_name
  if {![dict exists $leaf_cache $root_name]} {
    set leaves {}
    foreach leaf [tree_leaves [$block findNet $root_name]] {
      set driver [net_driver_inst $leaf]
      if {$driver ne "" && [is_clock_buffer $driver]} {
        lappend leaves [list $leaf $driver]
      }
    }
    if {[llength $leaves] == 0} {
      error "the tree of $root_name has no buffered leaf that drives registers"
    }
    dict set leaf_cache $root_name $leaves
  }
  lassign [box_centre [$first_pin getBBox]] x y
  set nearest ""
  set nearest_distance 0
  foreach candidate [dict get $leaf_cache $root_name] {
    lassign $candidate leaf driver
    lassign [box_centre [$driver getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set feed ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }

  set slice [sram_slice [$first_pin getInst]]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$slice]
  set net [odb::dbNet_create $block sram_clock_$slice]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  lassign [box_centre [$nearest getBBox]] driver_x driver_y
  $buffer setLocation [supply_x $driver_x $driver_y] $driver_y
  $buffer setPlacementStatus PLACED
}
detailed_placement
set_dont_use [concat $clock_buffers $clock_root_buffer $sram_clock_buffer]
puts "4_cts: [dict size $sram_pins] SRAMs on leaf buffers of their own ($sram_clock_buffer)"

# ==============================================================================
# Scan chains by clock leaf
# ==============================================================================

scan_order_by_leaf [file join $flow_dir scan_chains.txt] [file join $flow_dir scan_chains_final.txt]
detailed_placement

# ==============================================================================
# Constraints behind the tree
# ==============================================================================

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
free_test_ports
check_constraints 4_cts
estimate_parasitics -placement
report_clock_tree 4_cts

# ==============================================================================
# Timing repair
# ==============================================================================

repair_design
detailed_placement
estimate_parasitics -placement

# Hold waits for the global route (settings.tcl).
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ==============================================================================
# Trunk rule
# ==============================================================================

# The nets above the leaves run up to the width of the core from the southwest
# clock pin, so they get twice the spacing on M6 and M7, which keeps most of
# the neighbours' coupling off them. The kit's width table on those layers
# goes from 32 nm straight to 160 nm, so twice the width cannot be drawn, and
# the router dropped a rule that asked for it.
create_ndr -name clock_trunk -spacing [list [join $clock_trunk_layers :] *2]

# Clock nets from each clock port down through buffers and gates, and whether
# each drives a register or SRAM clock pin
proc clock_network {} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    dict set found [$net getName] $leaf
  }
  return $found
}

set trunk_nets 0
dict for {name leaf} [clock_network] {
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net $name
    incr trunk_nets
  }
}
puts "4_cts: $trunk_nets trunk nets get the double rule"
run_hook clock_tree_end

# ==============================================================================
# Results
# ==============================================================================

global_connect
check_supplies
check_placement -verbose
check_macros

report_stage 4_cts
report_clock_tree 4_cts
report_densities 4_cts
save_stage 4_cts
puts "4_cts: [expr {([clock milliseconds] - $stage_start) / 1000}] s"
