# ==============================================================================
# resolve_sdc.tcl
# Signed-off port delays as plain numbers, one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner     [flow_input RESOLVE_CORNER]
set effective  [flow_file RESOLVE_EFFECTIVE]
set parasitics [flow_file RESOLVE_SPEF]
set target     [flow_input RESOLVE_SDC]

# One corner per session, because with several loaded the fast corner takes
# the slow delays.
foreach path [flow_input FLOW_LIBS_[string toupper $corner]] {
  read_liberty $path
}
read_liberty [flow_file FLOW_SRAM_LIB]
read_db [flow_file RESOLVE_DATABASE]
read_spef $parasitics

# The sign-off session wrote its constraints in ns and fF. The parasitics are
# read again behind them, because a load set by the SDC is timed wrongly until
# they are.
set_cmd_units -time ns -capacitance fF
set ::env(FLOW_SDC) $effective
read_constraints
read_spef $parasitics

# ==============================================================================
# Port delays on a reference pin
# ==============================================================================

set delays {}
set channel [open $effective]
while {[gets $channel line] >= 0} {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
          $line -> direction value clock flags reference port]} {
    if {[string match {set_*put_delay*-reference_pin*} $line]} {
      error "cannot read the port delay: $line"
    }
    continue
  }
  foreach flag $flags {
    if {$flag ni {-min -max -add_delay}} {
      error "port delay with $flag, which is not resolved: $line"
    }
  }
  set sides [lmap side {min max} { if {"-$side" in $flags} { set side } else continue }]
  if {$sides eq ""} {
    set sides {min max}
  }
  foreach side $sides {
    lappend delays [list $direction $port $clock $side [expr {$value * 1e-9}] $reference]
  }
}
close $channel
if {$delays eq ""} {
  error "$effective holds no port delay on a reference pin"
}

# ==============================================================================
# Clock arrival at each reference pin
# ==============================================================================

# Late (max) and early (min) arrival of the clock's rising edge, in s. The
# edge must stand at time 0, so that the arrival is the clock's latency.
proc reference_arrival {reference clock side} {
  if {[lindex [[lindex [get_clocks $clock] 0] waveform] 0] != 0} {
    error "the rising edge of $clock is not at time 0"
  }
  set pin [get_pins $reference]
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [split [$path tag]]
    if {[lindex $tag 3] eq $clock && [lindex $tag 4] eq "^" && [lindex $tag 5] eq "(clock"} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {[llength $found] != 1} {
    error "[llength $found] $side arrivals of $clock's rising edge at $reference"
  }
  return [lindex $found 0]
}

set arrivals [dict create]
foreach delay $delays {
  lassign $delay direction port clock side value reference
  foreach edge {min max} {
    if {![dict exists $arrivals $reference $clock $edge]} {
      dict set arrivals $reference $clock $edge [reference_arrival $reference $clock $edge]
    }
  }
}

# ==============================================================================
# Plain delays
# ==============================================================================

# The sign-off run's timer counts both directions from the late arrival for
# -max and the early one for -min, and gives an output no credit for the
# clock path that its launching register shares with the reference register.
# The router's timer reads an output's reference pin otherwise (the early
# arrival for -max, with that credit), so the rule is applied here and not
# left to the timer.
set plain {}
foreach delay $delays {
  lassign $delay direction port clock side value reference
  set arrival [dict get $arrivals $reference $clock $side]
  if {$direction eq "input"} {
    lappend plain [list $direction $port $clock $side [expr {$value + $arrival}]]
  } else {
    lappend plain [list $direction $port $clock $side [expr {$value - $arrival}]]
  }
}

foreach key [lsort -unique [lmap delay $delays { lrange $delay 0 2 }]] {
  lassign $key direction port clock
  unset_${direction}_delay -clock [get_clocks $clock] [get_ports $port]
}
foreach delay $plain {
  lassign $delay direction port clock side value
  set_${direction}_delay [expr {$value * 1e9}] -clock [get_clocks $clock] -$side -add_delay [get_ports $port]
}

# ==============================================================================
# Resolved file
# ==============================================================================

set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp -digits 6 $target.body

set lines [list \
  "# Generated by flow/resolve_sdc.tcl. Do not edit." \
  "#" \
  "# Constraints of mode [flow_input RESOLVE_MODE] as sign-off run [flow_input RESOLVE_RUN] read them at" \
  "# [string toupper $corner], in ps and fF. Source: $effective" \
  "#" \
  "# The run placed every port delay against a register's clock pin" \
  "# (-reference_pin). Here each is a plain number against the clock at its" \
  "# port, with that pin's clock arrival taken in as the run's timer counts it:" \
  "#" \
  "#   input  -max  delay + late arrival" \
  "#   input  -min  delay + early arrival" \
  "#   output -max  delay - late arrival" \
  "#   output -min  delay - early arrival" \
  "#" \
  "# The arrivals were timed by the router's timer on the final netlist, with" \
  "# the run's parasitics ($parasitics)" \
  "# and the derates below, in ps:" \
  "#"]
dict for {reference clocks} $arrivals {
  dict for {clock times} $clocks {
    lappend lines [format "#   %-8s early %9.3f  late %9.3f  at %s" $clock \
      [expr {1e12 * [dict get $times min]}] [expr {1e12 * [dict get $times max]}] $reference]
  }
}
lappend lines "#"
set channel [open $target.body]
set body [read $channel]
close $channel
file delete $target.body
set channel [open $target w]
puts $channel [join $lines "\n"]
puts -nonewline $channel $body
close $channel
puts "resolve: [llength $plain] port delays of $effective to $target"
