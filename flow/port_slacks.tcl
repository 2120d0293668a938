# ==============================================================================
# port_slacks.tcl
# Worst slack at every port, flat or through a timing view
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner [flow_input PORT_CORNER]
set table  [flow_input PORT_TABLE]
set top    [flow_input PORT_TOP]

foreach path [flow_input FLOW_LIBS_[string toupper $corner]] {
  read_liberty $path
}
read_liberty [flow_file FLOW_SRAM_LIB]

# ==============================================================================
# Design
# ==============================================================================

set view [expr {[info exists ::env(PORT_VIEW)] ? $::env(PORT_VIEW) : ""}]
if {$view ne ""} {
  # The block as one cell of its timing view, in a wrapper with the same
  # ports, written from the port list of the final netlist
  read_liberty [flow_file PORT_VIEW]
  set source [open [flow_file PORT_NETLIST]]
  set declarations {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line] && $declarations ne ""} {
      break
    }
  }
  close $source
  if {$declarations eq ""} {
    error "no port declarations in $::env(PORT_NETLIST)"
  }
  set wrapper [flow_input PORT_WRAPPER]
  set channel [open $wrapper w]
  puts $channel "module ${top}_view ([join [lmap item $declarations { lindex $item 2 }] {, }]);"
  foreach item $declarations {
    lassign $item direction range name
    puts $channel "  $direction $range$name;"
  }
  puts $channel "  $top u_block ([join [lmap item $declarations { format {.%s(%s)} [lindex $item 2] [lindex $item 2] }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_view
} else {
  read_db [flow_file PORT_DATABASE]
  read_spef [flow_file PORT_SPEF]
}

# ==============================================================================
# Constraints
# ==============================================================================

set sdc [flow_file PORT_SDC]
if {[info exists ::env(PORT_TIME_UNIT)] && $::env(PORT_TIME_UNIT) ne ""} {
  set_cmd_units -time $::env(PORT_TIME_UNIT) -capacitance fF
}

if {$view ne ""} {
  # Constraints on the block's own cells, pins and nets have nothing to match
  # in the wrapper, and the view leaves out the block's path exceptions, so
  # both are left out. The crossings that reach ports are bounded again in the
  # form the top level needs. The view takes the derates on its delays like
  # any cell, as at the top level.
  set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
  set skipped [dict create]
  set command ""
  set channel [open $sdc]
  foreach line [split [read $channel] "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    regexp {^\s*(\S*)} $command -> name
    if {[regexp {get_(cells|pins|nets)\M} $command] || $name in $exceptions} {
      dict incr skipped $name
    } elseif {$name ne "" && ![string match #* $name] && $name ne "current_design"} {
      uplevel #0 $command
    }
    set command ""
  }
  close $channel
  dict for {name count} $skipped {
    puts "ports: $count $name commands of the flat design left out"
  }
  source [flow_file PORT_VIEW_BOUNDS]
} else {
  set ::env(FLOW_SDC) $sdc
  read_constraints
  read_spef [flow_file PORT_SPEF]
}

# ==============================================================================
# Table
# ==============================================================================

# Worst slack over the paths that start at an input or end at an output, in
# ps. An input's max slack is its setup slack and its min slack its hold
# slack. A clock port takes the slack of every path that its clock times, so
# it is listed apart.
proc picoseconds {seconds} {
  if {abs($seconds) > 1e-3} {
    return INF
  }
  return [format %.6f [expr {1e12 * $seconds}]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set channel [open $table w]
puts $channel "port\tdirection\tmax\tmin"
set count 0
foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
  set pin [sta::get_port_pin [get_ports $port]]
  set direction [sta::pin_direction $pin]
  if {$direction ni {input output}} {
    continue
  }
  if {$port in $clock_ports} {
    set direction clock
  }
  puts $channel "$port\t$direction\t[picoseconds [$pin slack max]]\t[picoseconds [$pin slack min]]"
  incr count
}
close $channel
puts "ports: $count ports of $sdc at $corner to $table"
