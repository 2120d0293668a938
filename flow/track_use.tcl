# ==============================================================================
# track_use.tcl
# Track use by layer and region after a global route
# ==============================================================================

# Sourced by a stage after its global route, with track_stage naming the stage
# and route_log holding the router's output. Leaves overflow and track_faults.

set segments [file join $flow_dir $track_stage.segments]
write_global_route_segments $segments

# ==============================================================================
# Demand
# ==============================================================================

# Route length on each layer inside each region, from the segments of the
# global route, which join gcell centres.
proc clipped_length {x0 y0 x1 y1 box} {
  lassign $box left bottom right top
  if {$y0 == $y1} {
    if {$y0 < $bottom || $y0 >= $top} {
      return 0
    }
    set low [expr {max(min($x0, $x1), $left)}]
    set high [expr {min(max($x0, $x1), $right)}]
  } else {
    if {$x0 < $left || $x0 >= $right} {
      return 0
    }
    set low [expr {max(min($y0, $y1), $bottom)}]
    set high [expr {min(max($y0, $y1), $top)}]
  }
  return [expr {max(0, $high - $low)}]
}

# Over the SRAM columns only M6 runs east and west, so the field is reported
# on its own too.
set regions [layout_regions]
set core [$block getCoreArea]
set sram_height [[[ord::get_db] findMaster $sram_master] getHeight]
lappend regions sram_field [list [$core xMin] [$core yMin] [lindex [sram_columns] 1] \
  [expr {[$core yMin] + $sram_rows * $sram_height}]]
set layers {}
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend layers [$layer getName]
  }
}
foreach {name box} $regions {
  foreach layer $layers {
    set demand($name,$layer) 0.0
  }
}

set channel [open $segments]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 6} {
    continue
  }
  lassign $line x0 y0 layer x1 y1 other
  if {$layer ne $other || ($x0 == $x1 && $y0 == $y1)} {
    continue
  }
  foreach {name box} $regions {
    set demand($name,$layer) [expr {$demand($name,$layer) + [clipped_length $x0 $y0 $x1 $y1 $box]}]
  }
}
close $channel

# ==============================================================================
# Capacity
# ==============================================================================

# Tracks in the region along the layer's direction, less the length that the
# power grid and the macros take from the tracks that they cross.
proc region_tracks {layer box} {
  lassign $box left bottom right top
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set count 0
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    foreach y [$grid getGridY] {
      if {$y >= $bottom && $y < $top} {
        incr count
      }
    }
    return [list $count [expr {$right - $left}] [$tech_layer getPitchY]]
  }
  foreach x [$grid getGridX] {
    if {$x >= $left && $x < $right} {
      incr count
    }
  }
  return [list $count [expr {$top - $bottom}] [$tech_layer getPitchX]]
}

# Power grid shapes, and the outline of each macro on the layers that it
# obstructs
proc blocking_shapes {} {
  set shapes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set layers {}
    foreach obstruction [$master getObstructions] {
      lappend layers [[$obstruction getTechLayer] getName]
    }
    foreach layer [lsort -unique $layers] {
      dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          foreach box [$sbox getViaBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
              dict lappend shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        } else {
          dict lappend shapes [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $shapes
}

set shapes [blocking_shapes]
foreach {name box} $regions {
  lassign $box left bottom right top
  foreach layer $layers {
    lassign [region_tracks $layer $box] count length pitch
    set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
    set blocked 0.0
    if {![dict exists $shapes $layer]} {
      set capacity($name,$layer) [expr {double($count) * $length}]
      continue
    }
    foreach shape [dict get $shapes $layer] {
      lassign $shape x0 y0 x1 y1
      if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} {
        continue
      }
      if {$horizontal} {
        set across [expr {$y1 - $y0 + $pitch}]
        set along [expr {min($x1, $right) - max($x0, $left) + $pitch}]
      } else {
        set across [expr {$x1 - $x0 + $pitch}]
        set along [expr {min($y1, $top) - max($y0, $bottom) + $pitch}]
      }
      set blocked [expr {$blocked + ceil(double($across) / $pitch) * $along}]
    }
    set capacity($name,$layer) [expr {double($count) * $length - $blocked}]
  }
}

# ==============================================================================
# Report
# ==============================================================================

set report [file join $flow_dir reports $track_stage.rpt]
set output [open $report w]
puts $output "Global route of $track_stage on [join $signal_layers -]"
puts $output ""
foreach line [split $route_log "\n"] {
  if {[regexp $::message(route_summary) $line]} {
    puts $output $line
  }
}
puts $output ""
puts $output "Track use by region, route length over the tracks left by the power grid and the SRAMs"
puts $output ""
set header [format "%-12s" region]
foreach layer $layers {
  append header [format " %7s" $layer]
}
puts $output $header
set track_faults {}
foreach {name box} $regions {
  set row [format "%-12s" $name]
  foreach layer $layers {
    if {$capacity($name,$layer) <= 0} {
      append row [format " %7s" -]
      continue
    }
    set use [expr {$demand($name,$layer) / $capacity($name,$layer)}]
    append row [format " %6.1f%%" [expr {100 * $use}]]
    if {$name in {crossbar lane_band} && $layer in $route_check_layers && $use > $route_use_max} {
      lappend track_faults [format "%s %s %.1f%%" $name $layer [expr {100 * $use}]]
    }
  }
  puts $output $row
  puts "route: $row"
}
close $output

set overflow -1
foreach line [split $route_log "\n"] {
  if {[regexp $::message(route_total) $line -> total]} {
    set overflow $total
  }
}
if {$overflow < 0} {
  error "the global route's congestion table was not found"
}
puts "route: overflow $overflow, report $report"
