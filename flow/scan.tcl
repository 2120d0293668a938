# ==============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ==============================================================================

proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc is_signal {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# The kit's scan flop has pins CLK, D and QN like the plain one, and adds SE and
# SI. swapMaster needs equal pin lists, so each flop is made anew under its name.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "no $twin in the libraries"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    incr count
  }
  puts "scan: $count flops swapped to their scan twins"
  return $count
}

# ==============================================================================
# Clock domains
# ==============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && [$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Walks back from a clock pin through clock gates, buffers and inverters to the
# input port that feeds it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set key [$net getId]
    if {[info exists ::clock_root_memo($key)]} {
      return $::clock_root_memo($key)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set ::clock_root_memo($key) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A flop whose data cone reaches a register of another clock takes data across
# clocks, as the first stage of a synchronizer does. The cone is searched a few
# cells deep, which covers the reset gating in front of the synchronizers.
proc takes_other_clock {inst root} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} {
        continue
      }
      if {[is_sequential $source]} {
        if {[clock_root [$source findITerm CLK]] ne $root} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[is_signal $iterm] && [$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set pending $next
  }
  return 0
}

# ==============================================================================
# Chain order
# ==============================================================================

proc sort_by {list index} {
  return [lsort -real -index $index $list]
}

# Bands of rows, run east and west in turn, from south to north or back.
proc serpentine {flops band northward} {
  if {[llength $flops] == 0} {
    return {}
  }
  set bottom [lindex [sort_by $flops 2] 0 2]
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int(([lindex $flop 2] - $bottom) / $band)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$northward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [sort_by [dict get $bands $key] 1]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# North through the west half of the region and south through the east half,
# so that both ends of a chain lie at its south edge.
proc chain_order {flops band} {
  set flops [sort_by $flops 1]
  set half [expr {[llength $flops] / 2}]
  set west [lrange $flops 0 [expr {$half - 1}]]
  set east [lrange $flops $half end]
  return [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

proc split_even {list parts} {
  set groups {}
  set count [llength $list]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $list $first $last]
  }
  return $groups
}

# ==============================================================================
# Stitching
# ==============================================================================

# Removes the drivers of a net that nothing reads any more, and so on back
# through cells that then drive nothing (the tie cells behind the RTL's
# constant scan outputs).
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {![is_signal $iterm] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set used 1
      } else {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_net $input
      }
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc connect_chain {flops index} {
  set block [ord::get_db_block]
  set previous [port_net scan_in\[$index\]]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set bterm [$block findBTerm scan_out\[$index\]]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL"} {
    remove_dead_net $old
  }
}

proc scan_stitch_chains {chain_file} {
  set block [ord::get_db_block]
  set band [expr {$::scan_band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set main {}
  set config {}
  set others {}
  foreach inst [$block getInsts] {
    if {![is_sequential $inst] || [string match $::sync_flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend others [$inst getName]
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set flop [list $inst $x $y]
    if {$root eq $::scan_clock_main} {
      lappend main $flop
    } elseif {$root eq $::scan_clock_config} {
      lappend config $flop
    } else {
      lappend others "[$inst getName] (clock '$root')"
    }
  }
  if {[llength $others] > 0} {
    puts [join [lrange $others 0 19] "\n"]
    error "[llength $others] registers fit no scan chain"
  }

  # Regions of equal count: columns west to east, then rows south to north
  set columns $::scan_chain_columns
  set rows [expr {$::scan_chains_main / $columns}]
  set chains {}
  foreach column [split_even [sort_by $main 1] $columns] {
    foreach region [split_even [sort_by $column 2] $rows] {
      lappend chains [list $::scan_clock_main [chain_order $region $band]]
    }
  }
  lappend chains [list $::scan_clock_config [chain_order $config $band]]

  # No chain ends on a flop that takes data across clocks
  set index 0
  set stitched {}
  foreach chain $chains {
    lassign $chain clock flops
    set order {}
    foreach flop $flops {
      lappend order [lindex $flop 0]
    }
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![takes_other_clock [lindex $order $last] $clock]} {
        break
      }
    }
    if {$last < 0} {
      error "chain $index holds only flops that take data across clocks"
    }
    set tail [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $tail]]
    connect_chain $order $index
    lappend stitched [list $index $clock $order]
    incr index
  }

  set scan_enable [port_net scan_en]
  foreach chain $stitched {
    foreach inst [lindex $chain 2] {
      [$inst findITerm SE] connect $scan_enable
    }
  }

  # Every stage inverts, because the scan flop has only QN.
  set channel [open $chain_file w]
  puts $channel "# chain index clock length parity scan_in scan_out"
  puts $channel "# flop chain position instance"
  foreach chain $stitched {
    lassign $chain index clock order
    set length [llength $order]
    puts $channel "chain $index $clock $length [expr {$length % 2}] scan_in\[$index\] scan_out\[$index\]"
  }
  foreach chain $stitched {
    lassign $chain index clock order
    set position 0
    foreach inst $order {
      puts $channel "flop $index $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
  }
  close $channel

  foreach chain $stitched {
    lassign $chain index clock order
    puts "scan: chain $index on $clock, [llength $order] flops"
  }
}

# ==============================================================================
# Order by clock leaf
# ==============================================================================

# Once the tree is built, each chain is stitched again so that the flops of
# one clock leaf follow each other. A hop inside a leaf sees only that leaf's
# skew. Leaves follow one another in the order of the mean position of their
# flops in the placed chain, and the flops of a leaf keep that order, so the
# chain stays where it was. Every chain keeps its flops and its last flop.
# The chain's first scan input keeps its net, which may come from a port
# buffer, and its last flop keeps its scan output. Nets that fed a scan input
# alone and feed nothing now are removed with their buffers.
proc restitch_chain {old_order new_order} {
  set old_nets {}
  foreach inst $old_order {
    lappend old_nets [[$inst findITerm SI] getNet]
  }
  set previous [lindex $old_nets 0]
  foreach inst $new_order {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne $previous} {
      $iterm disconnect
      $iterm connect $previous
    }
    set previous [output_net $inst QN]
  }
  foreach net [lsort -unique $old_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      remove_dead_net $net
    }
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest neighbour walk from the chain's first flop: the nearest flop left on
# the same leaf, and once that leaf is done, the nearest flop left on any.
proc leaf_walk {first leaves} {
  set left [dict create]
  set leaf_of [dict create]
  dict for {leaf insts} $leaves {
    foreach inst $insts {
      dict set left $inst [inst_centre $inst]
      dict set leaf_of $inst $leaf
    }
  }
  set walk {}
  set current $first
  lassign [dict get $left $current] x y
  while {1} {
    lappend walk $current
    set leaf [dict get $leaf_of $current]
    dict unset left $current
    dict set leaves $leaf [lsearch -all -inline -not -exact [dict get $leaves $leaf] $current]
    if {[dict size $left] == 0} {
      break
    }
    set pool [dict get $leaves $leaf]
    if {[llength $pool] == 0} {
      set pool [dict keys $left]
    }
    set best ""
    set best_distance 0
    foreach inst $pool {
      lassign [dict get $left $inst] u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    set current $best
    lassign [dict get $left $current] x y
  }
  return $walk
}

proc scan_order_by_leaf {chain_in chain_out} {
  set block [ord::get_db_block]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set heads {}
  set orders [dict create]
  set channel [open $chain_in r]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    switch -- [lindex $line 0] {
      chain {
        lappend heads $line
      }
      flop {
        lassign $line - index position name
        if {![dict exists $by_name $name]} {
          error "scan chain $index: no instance $name"
        }
        dict lappend orders $index [dict get $by_name $name]
      }
      default {
        error "$chain_in: unreadable line: $line"
      }
    }
  }
  close $channel

  set stitched {}
  set before 0
  set after 0
  foreach head $heads {
    lassign $head - index clock length
    set order [dict get $orders $index]
    if {[llength $order] != $length} {
      error "scan chain $index lists [llength $order] flops, not $length"
    }
    set tail [lindex $order end]
    set leaves [dict create]
    set previous ""
    foreach inst [lrange $order 0 end-1] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr before
      }
      set previous $leaf
      dict lappend leaves $leaf $inst
    }
    set reordered [leaf_walk [lindex $order 0] $leaves]
    incr after [expr {[dict size $leaves] - 1}]
    lappend reordered $tail
    restitch_chain $order $reordered
    lappend stitched [list $index $clock $reordered]
  }

  set channel [open $chain_out w]
  puts $channel "# chain index clock length parity scan_in scan_out"
  puts $channel "# flop chain position instance"
  foreach chain $stitched {
    lassign $chain index clock order
    set length [llength $order]
    puts $channel "chain $index $clock $length [expr {$length % 2}] scan_in\[$index\] scan_out\[$index\]"
  }
  foreach chain $stitched {
    lassign $chain index clock order
    set position 0
    foreach inst $order {
      puts $channel "flop $index $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
  }
  close $channel
  puts "scan: hops between clock leaves from $before to $after"
}
