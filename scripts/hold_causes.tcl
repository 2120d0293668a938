# ==============================================================================
# hold_causes.tcl
# Delay cells by the hold path that each one pads
# ==============================================================================

# ==============================================================================
# Inputs
# ==============================================================================

proc hold_input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "the session needs the environment variable $name"
}

# HOLD_CHECK is min for a fast corner session and max for a slow one. The
# uncertainty and derates are those of the constraints read, in ps.
set check        [hold_input HOLD_CHECK]
set out_dir      [hold_input HOLD_OUT]
set sram_master  [hold_input HOLD_SRAM_MASTER fakeregfile_64x64]
set sram_columns [hold_input HOLD_SRAM_COLUMNS 6]
set margins      [hold_input HOLD_MARGINS {12 6 3 0}]
if {$check ni {min max}} {
  error "HOLD_CHECK is $check, not min or max"
}
if {$check eq "min"} {
  set uncertainty [hold_input HOLD_UNCERTAINTY]
  lassign [hold_input HOLD_DERATES] derate_early derate_late
}
file mkdir $out_dir

foreach path [concat [hold_input HOLD_LIBS] [list [hold_input HOLD_SRAM_LIB]]] {
  read_liberty $path
}
read_verilog [hold_input HOLD_NETLIST]
link_design [hold_input HOLD_TOP andernach_tpl]
read_spef [hold_input HOLD_SPEF]

# Sign-off writes its constraints in ns, the kit's views are in ps.
set_cmd_units -time [hold_input HOLD_SDC_TIME ns] -capacitance fF -resistance kohm
read_sdc [hold_input HOLD_SDC]
set_cmd_units -time ps

# ==============================================================================
# Netlist helpers
# ==============================================================================

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc master_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_delay_cell {master} {
  return [regexp {^HB[1-4]xp67_ASAP7_75t_(R|L|SL)$} $master]
}

proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

proc cell_pin {inst name} {
  return [get_pins [get_full_name $inst]/$name]
}

# Leaf net and the buffer or gate that drives it
proc clock_leaf {clock_pin} {
  set net [get_nets -of_objects $clock_pin]
  set driver [net_driver $net]
  if {$driver eq ""} {
    return [list [get_full_name $net] port]
  }
  return [list [get_full_name $net] [get_full_name [get_cells -of_objects $driver]]]
}

proc register_clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc sink_group {pin} {
  set master [master_of $pin]
  set name [get_property $pin lib_pin_name]
  if {$master eq $::sram_master} {
    if {[regexp {^wdata_in} $name]} {
      return sram_data
    }
    if {[regexp {^(raddr_in|waddr_in|wen_in|ren_in)} $name]} {
      return sram_control
    }
    error "a delay chain ends on [get_full_name $pin], which fits no group"
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    if {$name eq "D"} {
      return register
    }
    if {$name eq "SI"} {
      return scan
    }
  }
  return other
}

# ==============================================================================
# Delay chains
# ==============================================================================

# Each delay cell is followed through further delay cells to the first other
# sinks. A cell whose chains end on k sinks counts 1/k at each of them.
set delay_cells {}
foreach inst [get_cells *] {
  if {[is_delay_cell [get_property $inst ref_name]]} {
    lappend delay_cells $inst
  }
}

array set sinks_of {}
array set chain_of {}
foreach inst $delay_cells {
  set name [get_full_name $inst]
  set sinks {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -of_objects [cell_pin $cell Y]]
    foreach load [net_loads $net] {
      if {[is_delay_cell [master_of $load]]} {
        lappend pending [get_cells -of_objects $load]
      } else {
        lappend sinks [get_full_name $load]
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend sinks [get_full_name $port]
    }
  }
  set sinks_of($name) [lsort -unique $sinks]
  foreach sink $sinks_of($name) {
    lappend chain_of($sink) $name
  }
}
puts "hold-causes: [llength $delay_cells] delay cells, [array size chain_of] sinks at the ends of their chains"

# ==============================================================================
# Room to move the capture clocks
# ==============================================================================

# A capture clock taken earlier by d gains d of hold on the paths into the
# register and loses d of setup on them, and the reverse on the paths that it
# launches. The worst of each is listed for the cells at the ends of the chains.
proc sram_column {name} {
  if {![regexp {g_slice\[(\d+)\]} $name -> slice]} {
    error "$name names no slice"
  }
  return [expr {$slice % $::sram_columns}]
}

set capture_groups [dict create]
foreach sink [array names chain_of] {
  set pin [get_pins -quiet $sink]
  if {$pin eq ""} {
    continue
  }
  set group [sink_group $pin]
  if {$group eq "other"} {
    continue
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  set keys [list $group]
  if {$group in {sram_data sram_control}} {
    lappend keys "$group column [sram_column $inst]"
  }
  foreach key $keys {
    dict lappend capture_groups $key $inst
  }
}

# One path comes back for each path group, so the least of them is taken.
proc worst_slack_of {args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $::check -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [ps [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  return [format %.1f $worst]
}

proc report_room {} {
  set channel [open [file join $::out_dir room_$::check.txt] w]
  puts $channel [format "%-26s %6s %10s %10s" "capture cells" cells into from]
  foreach key [lsort [dict keys $::capture_groups]] {
    set insts [get_cells [lsort -unique [dict get $::capture_groups $key]]]
    set inputs {}
    foreach pin [get_pins -of_objects $insts] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
        lappend inputs $pin
      }
    }
    puts $channel [format "%-26s %6d %10s %10s" $key [llength $insts] \
      [worst_slack_of -to $inputs] [worst_slack_of -from $insts]]
  }
  close $channel
}

puts [format "hold-causes: worst %s slack %s ps" [dict get {min hold max setup} $check] [worst_slack_of]]

if {$check eq "max"} {
  report_room
  puts "hold-causes: setup room in $out_dir"
  exit
}

# ==============================================================================
# Hold paths to the ends of the chains
# ==============================================================================

# Facts of one path, read before any other query of the timer, because an
# arrival query can free the path ends that the search returned.
proc path_facts {sink path_end} {
  set start_pin [get_property $path_end startpoint]
  set capture_pin [get_property [$path_end target_clk_path] pin]
  set points [get_property $path_end points]

  # Delay of the cells and of the wires that they drive
  set cell_delay 0.0
  set previous ""
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    set point [lindex $points $index]
    set pin [get_property $point pin]
    if {$previous ne "" && [get_property $pin direction] eq "output" && [is_delay_cell [master_of $pin]]} {
      set next [lindex $points [expr {$index + 1}]]
      set cell_delay [expr {$cell_delay + [get_property $next arrival] - [get_property $previous arrival]}]
    }
    set previous $point
  }

  return [dict create sink $sink endpoint [get_full_name [get_property $path_end endpoint]] \
    start [get_full_name $start_pin] start_is_port [get_property $start_pin is_port] \
    capture_pin [get_full_name $capture_pin] capture [ps [$path_end target_clk_delay]] \
    hold_time [ps [$path_end margin]] required [ps [$path_end data_required_time]] \
    arrival [ps [$path_end data_arrival_time]] slack [ps [$path_end slack]] \
    first_arrival [get_property [lindex $points 0] arrival] cell_delay $cell_delay]
}

# Chain ends on registers and SRAM pins are timing checks. A chain that ends
# in logic is timed through its sink, to the worst hold check beyond.
set end_pins {}
foreach sink [array names chain_of] {
  set pin [get_pins -quiet $sink]
  if {$pin eq ""} {
    puts "hold-causes: chain ends on port $sink, left out of the timing"
    continue
  }
  lappend end_pins $pin
}
set facts {}
set path_ends [find_timing_paths -path_delay min -to $end_pins -group_path_count [llength $end_pins] \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path_end $path_ends {
  set name [get_full_name [get_property $path_end endpoint]]
  dict set facts $name [path_facts $name $path_end]
}
foreach pin $end_pins {
  set name [get_full_name $pin]
  if {[dict exists $facts $name]} {
    continue
  }
  set path_end [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    error "no hold path passes $name, the end of a delay chain"
  }
  dict set facts $name [path_facts $name $path_end]
}

set rows {}
set table [open [file join $out_dir endpoints.tsv] w]
puts $table [join {sink group subgroup endpoint startpoint launch_leaf launch_driver capture_leaf capture_driver \
  launch_clock capture_clock skew crpr nominal_skew hold_time slack data_delay delay_cell_delay cells owned masters} \t]
foreach sink [lsort [dict keys $facts]] {
  dict with facts $sink {}
  set group [sink_group [get_pins $sink]]
  lassign [clock_leaf [get_pins $capture_pin]] capture_leaf capture_driver
  set crpr [expr {$capture + $uncertainty + $hold_time - $required}]

  # A port launches at its own arrival, which holds the input delay. Every
  # register of the block takes the rising edge.
  set launch_pin ""
  if {!$start_is_port} {
    set launch_pin [register_clock_pin [get_cells -of_objects [get_pins $start]]]
  }
  if {$launch_pin eq ""} {
    set launch_leaf port
    set launch_driver port
    set launch $first_arrival
  } else {
    lassign [clock_leaf $launch_pin] launch_leaf launch_driver
    set launch [get_property $launch_pin arrival_min_rise]
  }

  set chain $chain_of($sink)
  set owned 0.0
  set masters {}
  foreach cell $chain {
    set owned [expr {$owned + 1.0 / [llength $sinks_of($cell)]}]
    lappend masters [string range [get_property [get_cells $cell] ref_name] 0 2]
  }

  # Sub-groups: SRAM column, or where the launch sits against the capture
  if {$group in {sram_data sram_control}} {
    set subgroup "column [sram_column $sink]"
  } elseif {$launch_leaf eq "port"} {
    set subgroup "from a port"
  } elseif {[master_of [get_pins $start]] eq $sram_master} {
    set subgroup "from an SRAM"
  } elseif {$launch_leaf eq $capture_leaf} {
    set subgroup "one leaf"
  } else {
    set subgroup "two leaves"
  }

  # Skew as the tree would give it without the derates
  set bare_data [expr {$arrival - $launch - $cell_delay}]
  set skew [expr {$capture - $launch}]
  set nominal [expr {$capture / $derate_late - $launch / $derate_early}]
  puts $table [join [list $sink $group $subgroup $endpoint $start $launch_leaf $launch_driver \
    $capture_leaf $capture_driver [format %.2f $launch] [format %.2f $capture] [format %.2f $skew] \
    [format %.2f $crpr] [format %.2f $nominal] [format %.2f $hold_time] [format %.2f $slack] \
    [format %.2f $bare_data] [format %.2f $cell_delay] [llength $chain] [format %.3f $owned] [join $masters ,]] \t]
  lappend rows [list $group $subgroup $skew $crpr $nominal $hold_time $slack $bare_data $cell_delay \
    [llength $chain] $owned $launch_leaf $capture_leaf]
}
close $table

# ==============================================================================
# Cells at other margins
# ==============================================================================

# Cells that a path needs to reach margin m, at the mean delay per cell of its
# own chain. Without skew (m/0), the capture branch is taken as early as the
# launch, and skew in the data's favour is kept. With balanced branches (m/b),
# only the nominal skew goes and the derates' spread stays. At nominal skew
# (m/n), the spread goes and the nominal skew stays.
proc cells_needed {margin slack_bare cell_delay cells} {
  set wanted [expr {$margin - $slack_bare}]
  if {$wanted <= 0 || $cells == 0} {
    return 0
  }
  return [expr {int(ceil($wanted / ($cell_delay / $cells) - 1e-9))}]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return 0
  }
  return [lindex $values [expr {$count / 2}]]
}

proc add_to {name value} {
  upvar total total
  if {![info exists total($name)]} {
    set total($name) 0.0
  }
  set total($name) [expr {$total($name) + $value}]
}

array set total {}
array set lists {}
array set leaves {}
set keys {}
foreach row $rows {
  lassign $row group subgroup skew crpr nominal hold_time slack bare_data cell_delay cells owned \
    launch_leaf capture_leaf
  set slack_bare [expr {$slack - $cell_delay}]
  set harmful [expr {max(0.0, $skew - $crpr)}]
  set spread [expr {max(0.0, $skew - $crpr - max(0.0, $nominal))}]
  set share [expr {$owned / $cells}]
  foreach key [list [list $group $subgroup] [list $group all] [list all all]] {
    if {$key ni $keys} {
      lappend keys $key
    }
    add_to $key,ends 1
    add_to $key,cells $owned
    foreach margin $margins {
      add_to $key,$margin [expr {$share * [cells_needed $margin $slack_bare $cell_delay $cells]}]
      add_to $key,$margin/0 [expr {$share * [cells_needed $margin [expr {$slack_bare + $harmful}] $cell_delay $cells]}]
      add_to $key,$margin/b [expr {$share * [cells_needed $margin [expr {$slack_bare + max(0.0, $nominal)}] $cell_delay $cells]}]
      add_to $key,$margin/n [expr {$share * [cells_needed $margin [expr {$slack_bare + $spread}] $cell_delay $cells]}]
    }
    foreach {name value} [list skew $skew crpr $crpr nominal $nominal hold $hold_time data $bare_data slack $slack] {
      lappend lists($key,$name) $value
    }
    lappend leaves($key,launch) $launch_leaf
    lappend leaves($key,capture) $capture_leaf
  }
}

# Medians in ps, and cells at each margin m as above
set order {sram_data sram_control register scan other all}
set sorted {}
foreach group $order {
  foreach key [lsort [lsearch -all -inline -index 0 $keys $group]] {
    if {[lindex $key 1] ne "all"} {
      lappend sorted $key
    }
  }
  lappend sorted [list $group all]
}
set channel [open [file join $out_dir causes.txt] w]
set header [format "%-13s %-13s %5s %7s %6s %6s %6s %6s %6s %5s %6s %6s" group subgroup ends cells \
  launch capture skew crpr nominal hold data slack]
foreach margin $margins {
  append header [format " %6s" m=$margin]
}
foreach suffix {/0 /b /n} {
  foreach margin $margins {
    append header [format " %6s" m=$margin$suffix]
  }
}
puts $channel $header
foreach key $sorted {
  set line [format "%-13s %-13s %5d %7.1f %6d %6d %6.1f %6.1f %6.1f %5.1f %6.1f %6.1f" \
    [lindex $key 0] [lindex $key 1] [expr {int($total($key,ends))}] $total($key,cells) \
    [llength [lsort -unique $leaves($key,launch)]] [llength [lsort -unique $leaves($key,capture)]] \
    [median $lists($key,skew)] [median $lists($key,crpr)] [median $lists($key,nominal)] \
    [median $lists($key,hold)] [median $lists($key,data)] [median $lists($key,slack)]]
  foreach margin $margins {
    append line [format " %6.1f" $total($key,$margin)]
  }
  foreach suffix {/0 /b /n} {
    foreach margin $margins {
      append line [format " %6.1f" $total($key,$margin$suffix)]
    }
  }
  puts $channel $line
}
close $channel

# ==============================================================================
# Scan hops
# ==============================================================================

# Chains in the order that the layout's chain file gives. The delay cells of a
# hop are those met on the way back from its scan input through buffers and
# inverters, which the repairs put on the scan outputs' nets.
proc hop_cells {inst} {
  set net [get_nets -quiet -of_objects [cell_pin $inst SI]]
  set cells 0
  while {$net ne ""} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[is_delay_cell $master]} {
      incr cells
    } elseif {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set net [get_nets -quiet -of_objects [cell_pin $cell A]]
  }
  return $cells
}

set chains [dict create]
set channel [open [hold_input HOLD_CHAINS]]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "flop"} {
    dict lappend chains [lindex $line 1] [lindex $line 3]
  }
}
close $channel
if {[dict size $chains] == 0} {
  error "no chain in [hold_input HOLD_CHAINS]"
}

set channel [open [file join $out_dir scan_hops.txt] w]
puts $channel [format "%-6s %6s %7s %9s %7s %6s %10s %10s" chain flops leaves crossings padded cells "least cross" "cells one"]
set sums {0 0 0 0 0 0 0}
set crossing_skews {}
set padded_skews {}
dict for {index flops} $chains {
  set crossing 0
  set padded 0
  set cells 0
  set cells_within 0
  set chain_leaves {}
  set previous ""
  foreach name $flops {
    set inst [get_cells $name]
    set leaf [get_full_name [get_nets -of_objects [cell_pin $inst CLK]]]
    lappend chain_leaves $leaf
    set count [hop_cells $inst]
    incr cells $count
    if {$previous ne "" && $previous_leaf ne $leaf} {
      incr crossing
      set launch [get_property [cell_pin $previous CLK] arrival_min_rise]
      set capture [get_property [cell_pin $inst CLK] arrival_max_rise]
      set nominal [expr {$capture / $derate_late - $launch / $derate_early}]
      lappend crossing_skews $nominal
      if {$count > 0} {
        incr padded
        lappend padded_skews $nominal
      }
    } elseif {$previous ne ""} {
      incr cells_within $count
    }
    set previous $inst
    set previous_leaf $leaf
  }
  set distinct [llength [lsort -unique $chain_leaves]]
  set values [list [llength $flops] $distinct $crossing $padded $cells [expr {$distinct - 1}] $cells_within]
  puts $channel [format "%-6s %6d %7d %9d %7d %6d %10d %10d" $index {*}$values]
  set sums [lmap sum $sums value $values {expr {$sum + $value}}]
}
puts $channel [format "%-6s %6d %7d %9d %7d %6d %10d %10d" all {*}$sums]
puts $channel [format "Nominal skew of the crossing hops: median %.1f ps, of the padded ones %.1f ps" \
  [median $crossing_skews] [median $padded_skews]]
close $channel

report_room
puts "hold-causes: [llength $rows] chain ends timed, tables in $out_dir"
