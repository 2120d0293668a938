# ==============================================================================
# fix.tcl
# SYSREF modes fix in metal, from the spare cells
# ==============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] taps.tcl]

set stage_start [clock milliseconds]
set ::clock_tree_built 1
read_libraries
read_db [flow_file FIX_START_DB]
read_constraints

set block [ord::get_db_block]
set spare_pattern ${spare_prefix}*

# ==============================================================================
# Patch netlist
# ==============================================================================

# The patch is a flat netlist of the spare kinds, one instance a statement.
set channel [open [flow_file FIX_PATCH]]
set text [read $channel]
close $channel
if {[regexp {\massign\M} $text]} {
  error "the patch netlist has an assign, which no spare can stand for"
}
set gates {}
foreach {all master name body} [regexp -all -inline {(\w+_ASAP7_75t_R)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] {
    dict set pins $pin $net
  }
  lappend gates [list $name $master $pins]
}
if {[llength $gates] == 0} {
  error "no gate in the patch netlist"
}
puts "fix: [llength $gates] patch gates"

# ==============================================================================
# Start nets and pins
# ==============================================================================

# Registers by their RTL name: the database escapes the brackets and keeps the
# suffix that synthesis gave each flop.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set base [lindex [split [string map {\\ {}} [$inst getName]] \$] 0]
    dict lappend registers $base $inst
  }
}

proc register_inst {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "register $name is not one cell of the layout"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc register_iterm {name pin} {
  set inst [register_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  return $iterm
}

proc start_net {kind args} {
  set block [ord::get_db_block]
  if {$kind eq "net"} {
    set net [$block findNet [lindex $args 0]]
  } else {
    set net [[register_iterm {*}$args] getNet]
  }
  if {$net eq "NULL"} {
    error "no start net for $kind $args"
  }
  return $net
}

set nets [dict create]
dict for {port tap} $patch_taps {
  dict set nets $port [start_net {*}$tap]
}

# Pins that leave their net for a patch output, read before anything moves
set moved_pins [dict create]
dict for {port cut} $patch_cuts {
  set iterms {}
  switch [lindex $cut 0] {
    loads {
      foreach iterm [[start_net {*}[lrange $cut 1 end]] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
          lappend iterms $iterm
        }
      }
    }
    pin {
      lappend iterms [register_iterm {*}[lrange $cut 1 end]]
    }
    inst {
      foreach {name pin} [lrange $cut 1 end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
          error "no pin $name/$pin"
        }
        lappend iterms [$inst findITerm $pin]
      }
    }
  }
  if {[llength $iterms] == 0} {
    error "the cut of $port moves no pin"
  }
  dict set moved_pins $port $iterms
}

# ==============================================================================
# Free spares
# ==============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
set spare_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^$spare_prefix\\d+_\\d+_(\[a-z0-9\]+)_\\d+\$" $name -> kind]} {
    continue
  }
  if {$kind eq "dff"} {
    lappend spare_flops $inst
  } elseif {$kind ni {dffcfg icg icgcfg tielo tiehi} && [is_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
puts "fix: [llength $spare_flops] clk spare flops, free logic spares by kind:"
dict for {master insts} $free {
  puts [format "fix:   %-24s %4d" $master [llength $insts]]
}

# ==============================================================================
# Spare flip-flops
# ==============================================================================

# The clock gate of each clk spare flop, up its clock through the tree's
# buffers. The cfg_clk spares are left out: a clk register there would be an
# unsynchronized crossing.
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock gate found above [$flop getName]"
}

# The registers stand near the middle of the start pins that the patch joins.
set sum_x 0
set sum_y 0
set count 0
foreach port [dict keys $nets] {
  foreach iterm [[dict get $nets $port] getITerms] {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
puts [format "fix: patch centre at %.1f %.1f um" [dbu_to_microns [lindex $middle 0]] [dbu_to_microns [lindex $middle 1]]]

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The flops come from the part of one spare gate where one holds enough, or
# else of two. An opened gate's clock tree costs 40 to 80 uW, against about
# 80 uW of headroom under the late change's 88.4 mW goal, so a second gate is
# taken only when it must be. The part whose tree has the least buffer drive
# wins, and among equals the one whose nearest flops lie closest.
set by_gate [dict create]
set tree_drive [dict create]
foreach flop $spare_flops {
  set gate [clock_gate_of $flop]
  dict lappend by_gate [$gate getName] $flop
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $driver eq $gate} {
      break
    }
    if {[regexp {x(\d+)} [[$driver getMaster] getName] -> drive]} {
      dict set tree_buffers [$gate getName] [$driver getName] $drive
    }
    set net [[$driver findITerm A] getNet]
  }
}
dict for {gate_name buffers} $tree_buffers {
  set sum 0
  foreach drive [dict values $buffers] {
    incr sum $drive
  }
  dict set tree_drive $gate_name $sum
}
set wanted [expr {[llength $patch_registers] / 3}]
set gate_names [dict keys $by_gate]
set choices {}
foreach first $gate_names {
  lappend choices [list $first]
}
set best ""
foreach size {1 2} {
  if {$size == 2} {
    set choices {}
    foreach first $gate_names {
      foreach second $gate_names {
        if {[string compare $second $first] > 0} {
          lappend choices [list $first $second]
        }
      }
    }
  }
  set best_cost ""
  foreach choice $choices {
    set flops {}
    foreach gate_name $choice {
      lappend flops {*}[dict get $by_gate $gate_name]
    }
    if {[llength $flops] < $wanted} {
      continue
    }
    set ranked [lsort -integer -index 0 [lmap flop $flops {list [distance [centre $flop] $middle] $flop}]]
    set chosen [lrange $ranked 0 [expr {$wanted - 1}]]
    set distance_sum 0
    set drive 0
    foreach item $chosen {
      incr distance_sum [lindex $item 0]
    }
    foreach gate_name $choice {
      incr drive [dict get $tree_drive $gate_name]
    }
    set cost [list $drive $distance_sum]
    if {$best_cost eq "" || [lindex $cost 0] < [lindex $best_cost 0]
        || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best_cost $cost
      set best [lmap item $chosen {lindex $item 1}]
    }
  }
  if {$best ne ""} {
    break
  }
}
if {$best eq ""} {
  error "no one or two spare gates hold $wanted flops"
}

# Each register starts on the nearest of the chosen flops, and may trade with
# any other flop behind the same gates below.
set role_flop [dict create]
set flop_pool {}
set flop_index 0
foreach {register input output} $patch_registers {
  dict set role_flop $register [lindex $best $flop_index]
  incr flop_index
}
foreach gate_name [lsort -unique [lmap flop $best {[clock_gate_of $flop] getName}]] {
  lappend flop_pool {*}[dict get $by_gate $gate_name]
}

# ==============================================================================
# Patch gates onto spares
# ==============================================================================

# Each gate's target is the middle of the start pins on its nets, found by
# averaging over the patch's own nets until it settles, so that a gate
# between two others lies between them.
set fixed_points [dict create]
dict for {port net} $nets {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getInst]]
  }
  dict set fixed_points $port $points
}
dict for {port iterms} $moved_pins {
  foreach iterm $iterms {
    dict lappend fixed_points $port [centre [$iterm getInst]]
  }
}
# The registers' nets are pulled by their flops while the targets settle.
set settle_points $fixed_points
foreach {register input output} $patch_registers {
  set point [centre [dict get $role_flop $register]]
  dict lappend settle_points $output $point
  dict lappend settle_points $input $point
}

set target [dict create]
foreach gate $gates {
  dict set target [lindex $gate 0] $middle
}
for {set round 0} {$round < 20} {incr round} {
  set net_points [dict create]
  foreach gate $gates {
    dict for {pin net} [lindex $gate 2] {
      dict lappend net_points $net [dict get $target [lindex $gate 0]]
    }
  }
  foreach gate $gates {
    set points {}
    dict for {pin net} [lindex $gate 2] {
      set net_points_here {}
      if {[dict exists $settle_points $net]} {
        lappend net_points_here {*}[dict get $settle_points $net]
      }
      lappend net_points_here {*}[dict get $net_points $net]
      # A gate's loads pull harder than its inputs, so that the last gate of
      # a late path stands by the pin that it drives.
      set weight [expr {$pin eq "Y" ? 3 : 1}]
      for {set copy 0} {$copy < $weight} {incr copy} {
        lappend points {*}$net_points_here
      }
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set target [lindex $gate 0] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

# Spare kinds that stand for each patch kind: the spare's pins with the
# patch pin that each takes, or the group's tie net that holds it. Where a
# group's own kind is used up, a stand-in of the group keeps the gate near
# its nets.
set stand_ins {
  INVx1_ASAP7_75t_R {
    INVx1_ASAP7_75t_R   {A A}
    NAND2x1_ASAP7_75t_R {A A B A}
    NOR2x1_ASAP7_75t_R  {A A B A}
    XOR2x1_ASAP7_75t_R  {A A B hi}
  }
  NAND2x1_ASAP7_75t_R {
    NAND2x1_ASAP7_75t_R {A A B B}
    AOI22x1_ASAP7_75t_R {A1 A A2 B B1 lo B2 lo}
  }
  NOR2x1_ASAP7_75t_R {
    NOR2x1_ASAP7_75t_R  {A A B B}
    OAI22x1_ASAP7_75t_R {A1 A A2 B B1 hi B2 hi}
  }
  AOI22x1_ASAP7_75t_R {
    AOI22x1_ASAP7_75t_R {A1 A1 A2 A2 B1 B1 B2 B2}
  }
  OAI22x1_ASAP7_75t_R {
    OAI22x1_ASAP7_75t_R {A1 A1 A2 A2 B1 B1 B2 B2}
  }
  BUFx4_ASAP7_75t_R {
    BUFx4_ASAP7_75t_R   {A A}
  }
}
# A stand-in counts as this much farther than a spare of the gate's own kind.
set stand_in_cost [microns_to_dbu 2]

foreach gate $gates {
  set master [lindex $gate 1]
  if {![dict exists $stand_ins $master]} {
    error "patch gate [lindex $gate 0] is a $master, which no spare stands for"
  }
}

proc choice_cost {gate_master inst point} {
  set cost [distance [centre $inst] $point]
  if {[[$inst getMaster] getName] ne $gate_master} {
    incr cost $::stand_in_cost
  }
  return $cost
}

# Gates with the most start pins choose first, each the nearest free spare
# that can stand for it.
set order [lsort -integer -decreasing -index 1 [lmap gate $gates {
  set known 0
  dict for {pin net} [lindex $gate 2] {
    if {[dict exists $settle_points $net]} {
      incr known
    }
  }
  list $gate $known
}]]
set spare_of [dict create]
set gate_master [dict create]
set gate_nets [dict create]
foreach item $order {
  lassign [lindex $item 0] name master pins
  dict set gate_master $name $master
  dict set gate_nets $name [lsort -unique [dict values $pins]]
  set point [dict get $target $name]
  set best ""
  set best_cost ""
  foreach spare_master [dict keys [dict get $stand_ins $master]] {
    if {![dict exists $free $spare_master]} {
      continue
    }
    foreach inst [dict get $free $spare_master] {
      set cost [choice_cost $master $inst $point]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best $inst
      }
    }
  }
  if {$best eq ""} {
    error "no free spare left for patch gate $name ($master)"
  }
  set spare_master [[$best getMaster] getName]
  dict set free $spare_master [lsearch -all -inline -not -exact [dict get $free $spare_master] $best]
  dict set spare_of $name $best
}

# Refinement: a gate moves to a free spare, or trades places with another
# gate, wherever that shortens the half-perimeter of its nets, the start pins
# included.
foreach {register input output} $patch_registers {
  set name "register:$register"
  dict set gate_master $name flop
  dict set gate_nets $name [list $input $output]
  dict set spare_of $name [dict get $role_flop $register]
}

# Nets behind a late input (a register's own next state, the apply) weigh
# more, so that the gates on such a path stand close together.
set late_ports {status_next[0] status_next[1] status_next_n0 state_next[1] state_next[2]
                read_next[0] read_next[1] read_next[2] apply_next}
set net_weight [dict create]
foreach port $late_ports {
  dict set net_weight $port 6
}
for {set round 0} {$round < 10} {incr round} {
  foreach gate $gates {
    set pins [lindex $gate 2]
    dict for {pin net} $pins {
      if {$pin ne "Y" && [dict exists $net_weight $net]} {
        dict set net_weight [dict get $pins Y] 6
      }
    }
  }
}

set net_gates [dict create]
dict for {name nets_of_gate} $gate_nets {
  foreach net $nets_of_gate {
    dict lappend net_gates $net $name
  }
}
set fixed_box [dict create]
dict for {net points} $fixed_points {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  dict set fixed_box $net [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set position [dict create]
dict for {name inst} $spare_of {
  dict set position $name [centre $inst]
}

proc net_length {net} {
  set box {}
  if {[dict exists $::fixed_box $net]} {
    set box [dict get $::fixed_box $net]
  }
  foreach name [dict get $::net_gates $net] {
    lassign [dict get $::position $name] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  lassign $box x0 y0 x1 y1
  set weight 1
  if {[dict exists $::net_weight $net]} {
    set weight [dict get $::net_weight $net]
  }
  return [expr {$weight * ($x1 - $x0 + $y1 - $y0)}]
}

proc gates_length {names} {
  set nets {}
  foreach name $names {
    lappend nets {*}[dict get $::gate_nets $name]
  }
  set total 0
  foreach net [lsort -unique $nets] {
    incr total [net_length $net]
  }
  return $total
}

proc stands_for {inst master} {
  if {$master eq "flop"} {
    return [expr {[lsearch -exact $::flop_pool $inst] >= 0}]
  }
  return [dict exists [dict get $::stand_ins $master] [[$inst getMaster] getName]]
}

# Free spares that could take an item: a patch gate's kinds, or for a
# register the unused flops behind the chosen gates
proc free_for {master} {
  if {$master eq "flop"} {
    set taken [dict values $::spare_of]
    return [lmap flop $::flop_pool {expr {[lsearch -exact $taken $flop] >= 0 ? [continue] : $flop}}]
  }
  set found {}
  foreach spare_master [dict keys [dict get $::stand_ins $master]] {
    if {[dict exists $::free $spare_master]} {
      lappend found {*}[dict get $::free $spare_master]
    }
  }
  return $found
}

set before_length [gates_length [dict keys $spare_of]]
# Gates look for a better spare within this reach. Registers may go to any
# flop behind the opened gate.
set reach [microns_to_dbu 45]
for {set pass 0} {$pass < 4} {incr pass} {
  set improved 0
  foreach name [dict keys $spare_of] {
    set master [dict get $gate_master $name]
    set inst [dict get $spare_of $name]
    set here [dict get $position $name]
    set current [gates_length [list $name]]
    set best ""
    set best_gain 0
    # Free spares
    foreach other [free_for $master] {
      set point [centre $other]
      if {$master ne "flop" && [distance $point $here] > $reach} {
        continue
      }
      dict set position $name $point
      set gain [expr {$current - [gates_length [list $name]]}]
      if {$master ne "flop" && [[$other getMaster] getName] ne $master} {
        incr gain -$stand_in_cost
      }
      if {$master ne "flop" && [[$inst getMaster] getName] ne $master} {
        incr gain $stand_in_cost
      }
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list free $other]
      }
    }
    dict set position $name $here
    # Trades with other gates
    dict for {other_name other_inst} $spare_of {
      if {$other_name eq $name} {
        continue
      }
      set other_master [dict get $gate_master $other_name]
      if {($master eq "flop") != ($other_master eq "flop")} {
        continue
      }
      if {![stands_for $other_inst $master] || ![stands_for $inst $other_master]} {
        continue
      }
      set there [dict get $position $other_name]
      if {$master ne "flop" && [distance $there $here] > $reach} {
        continue
      }
      set pair [list $name $other_name]
      set old [gates_length $pair]
      dict set position $name $there
      dict set position $other_name $here
      set gain [expr {$old - [gates_length $pair]}]
      dict set position $name $here
      dict set position $other_name $there
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list trade $other_name]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best kind what
    if {$kind eq "free"} {
      if {$master ne "flop"} {
        set old_master [[$inst getMaster] getName]
        set new_master [[$what getMaster] getName]
        dict set free $new_master [lsearch -all -inline -not -exact [dict get $free $new_master] $what]
        dict lappend free $old_master $inst
      }
      dict set spare_of $name $what
      dict set position $name [centre $what]
    } else {
      set other_inst [dict get $spare_of $what]
      dict set spare_of $what $inst
      dict set spare_of $name $other_inst
      dict set position $what $here
      dict set position $name [centre $other_inst]
    }
    incr improved
  }
  if {$improved == 0} {
    break
  }
}
puts [format "fix: patch nets %.1f um long by half-perimeter after assignment, %.1f um after %d passes" \
  [dbu_to_microns $before_length] [dbu_to_microns [gates_length [dict keys $spare_of]]] [expr {$pass + 1}]]

# Long nets: a patch net whose driver and patch loads span more than
# buffer_span gets a spare BUFx4 if one stands within buffer_reach of its
# driver, and the buffer then drives those loads.
# An x1 spare or a flop's QN on such a wire misses the slew limit. The start
# net's own loads stay on it.
set buffer_span [microns_to_dbu 45]
set buffer_reach [microns_to_dbu 8]
set driver_point [dict create]
dict for {name inst} $spare_of {
  if {[string match register:* $name]} {
    set register [string range $name 9 end]
    set index [lsearch -exact $patch_registers $register]
    dict set driver_point [lindex $patch_registers [expr {$index + 1}]] [centre $inst]
  }
}
foreach gate $gates {
  dict set driver_point [dict get [lindex $gate 2] Y] [dict get $position [lindex $gate 0]]
}
dict for {port net} $nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set driver_point $port [centre [$iterm getInst]]
    }
  }
}
set load_pins [dict create]
foreach gate $gates {
  dict for {pin net} [lindex $gate 2] {
    if {$pin ne "Y"} {
      dict lappend load_pins $net [list [lindex $gate 0] $pin]
    }
  }
}
set buffered 0
dict for {net loads} $load_pins {
  if {![dict exists $driver_point $net]} {
    continue
  }
  set points [list [dict get $driver_point $net]]
  foreach load $loads {
    lappend points [dict get $position [lindex $load 0]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $buffer_span} {
    continue
  }
  set candidates [dict get $free BUFx4_ASAP7_75t_R]
  if {[llength $candidates] == 0} {
    continue
  }
  set nearest [lindex [lsort -integer -index 0 [lmap inst $candidates {list [distance [centre $inst] [dict get $driver_point $net]] $inst}]] 0 1]
  if {[distance [centre $nearest] [dict get $driver_point $net]] > $buffer_reach} {
    continue
  }
  dict set free BUFx4_ASAP7_75t_R [lsearch -all -inline -not -exact $candidates $nearest]
  set buffer_name "buffer_$buffered"
  set buffered_net "${net}_buffered"
  incr buffered
  lappend gates [list $buffer_name BUFx4_ASAP7_75t_R [dict create A $net Y $buffered_net]]
  dict set gate_master $buffer_name BUFx4_ASAP7_75t_R
  dict set spare_of $buffer_name $nearest
  set updated {}
  foreach gate $gates {
    lassign $gate name master pins
    foreach load $loads {
      if {[lindex $load 0] eq $name} {
        dict set pins [lindex $load 1] $buffered_net
      }
    }
    lappend updated [list $name $master $pins]
  }
  set gates $updated
}
puts "fix: $buffered long patch nets buffered"

# The registers take their flops, whose clock gates open.
set used {}
set opened [dict create]
foreach {register input output} $patch_registers {
  set flop [dict get $spare_of "register:$register"]
  dict unset spare_of "register:$register"
  dict set nets $input [[$flop findITerm QN] getNet]
  dict set flop_of $output $flop
  dict set opened [[clock_gate_of $flop] getName] 1
  lappend used [list $flop flop $register]
}

dict for {name inst} $spare_of {
  set how [dict get $gate_master $name]
  if {[[$inst getMaster] getName] ne $how} {
    set how "$how by stand-in"
  }
  lappend used [list $inst logic "$name [string map {" " _} $how]"]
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

# The spares are held against repair. Each pin that the fix moves is freed
# for the move and held again afterwards.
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

proc patch_net {name} {
  if {[dict exists $::nets $name]} {
    return [dict get $::nets $name]
  }
  regsub -all {[\[\]]} $name _ clean
  set net [odb::dbNet_create [ord::get_db_block] "sysref_fix_[string trim $clean _]"]
  dict set ::nets $name $net
  return $net
}

# Pins of each cut leave their net for the patch output.
dict for {port iterms} $moved_pins {
  set net [patch_net $port]
  foreach iterm $iterms {
    move_pin $iterm $net
  }
}

# Gates: every pin leaves its tie net, or its empty output, for a patch net,
# and a stand-in's spare inputs go to the group's tie net that the table
# names.
foreach gate $gates {
  lassign $gate name master pins
  set inst [dict get $spare_of $name]
  set spare_master [[$inst getMaster] getName]
  set tie_base [string range [$inst getName] 0 [string length "${spare_prefix}000_000"]-1]
  move_pin [$inst findITerm Y] [patch_net [dict get $pins Y]]
  foreach {spare_pin source} [dict get $stand_ins $master $spare_master] {
    set iterm [$inst findITerm $spare_pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $spare_pin"
    }
    if {$source in {lo hi}} {
      set net [$block findNet ${tie_base}_$source]
      if {$net eq "NULL"} {
        error "no tie net ${tie_base}_$source beside [$inst getName]"
      }
      if {[$iterm getNet] ne $net} {
        move_pin $iterm $net
      }
    } else {
      move_pin $iterm [patch_net [dict get $pins $source]]
    }
  }
}

# Flip-flops: D leaves the tie-low net for the patch's next state. QN stays
# on its chain and now also feeds the patch.
foreach {register input output} $patch_registers {
  set flop [dict get $flop_of $output]
  move_pin [$flop findITerm D] [patch_net $output]
  touch [patch_net $input]
}

# Clock gates of the used flops: enable from the group's tie-low to its
# tie-high net
foreach gate_name [dict keys $opened] {
  set gate [$block findInst $gate_name]
  set iterm [$gate findITerm ENA]
  set low [$iterm getNet]
  regsub {_lo$} [$low getName] _hi high_name
  set high [$block findNet $high_name]
  if {![is_tie_net $low] || $high eq "NULL"} {
    error "$gate_name: enable on [$low getName], no tie-high net beside it"
  }
  move_pin $iterm $high
  touch $low
  lappend used [list $gate open [$high getName]]
}

# Reset order fix and its mend
source [file join [file dirname [info script]] .. reset rewire.tcl]
source [file join [file dirname [info script]] .. reset mend.tcl]

foreach object [dict keys $held] {
  $object setDoNotTouch 1
}

# A patch net left without a driver or a load means a gate was lost.
dict for {name net} $nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "patch net $name ([$net getName]) has $drivers drivers and $loads loads"
  }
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
  if {[regexp -nocase {number of violations\s*[=:]\s*(\d+)} $line -> count]} {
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
  if {[regexp {Found (\d+) net violations} $line -> count]} {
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

write_db [file join $flow_dir fix_final.odb]
write_def [file join $flow_dir final.def]
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] [file join $flow_dir final.v]

set channel [open [file join $flow_dir used_spares.txt] w]
puts $channel "# Spares used by the SYSREF modes fix: instance, master, origin in um, role, detail"
foreach item [lsort -index 0 [lmap entry $used {
  lassign $entry inst role detail
  lassign [$inst getLocation] x y
  list [$inst getName] [[$inst getMaster] getName] [format %.3f [dbu_to_microns $x]] [format %.3f [dbu_to_microns $y]] $role $detail
}]] {
  puts $channel [join $item " "]
}
close $channel

set wire 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    incr wire [[$net getWire] getLength]
  }
}
puts [format "fix: %d spares used, %d gates opened, %.1f um of wire on the rerouted nets" \
  [llength $used] [dict size $opened] [dbu_to_microns $wire]]
if {$violations > 0 || $antenna_nets > 0} {
  error "$violations router violations and $antenna_nets antenna nets remain"
}
puts "fix: [expr {([clock milliseconds] - $stage_start) / 1000}] s"
