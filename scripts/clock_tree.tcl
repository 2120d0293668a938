# ==============================================================================
# clock_tree.tcl
# Clock insertion delay and skew at one corner
# ==============================================================================

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "the clock check needs the environment variable $name"
}

set corner        [input CLOCK_CORNER]
set insertion_max [input CLOCK_INSERTION_MAX_PS]
set skew_max      [input CLOCK_SKEW_MAX_PS]
set worst_count   [input CLOCK_WORST_PINS 5]
set_thread_count  [input CLOCK_THREADS 1]

# ==============================================================================
# Design and views
# ==============================================================================

foreach path [input CLOCK_LEFS] {
  read_lef $path
}
foreach path [input CLOCK_LIBS] {
  read_liberty $path
}
# The SRAM has a typical view only, which every corner reads.
read_liberty [input CLOCK_SRAM_LIB]
read_def [input CLOCK_DEF]
read_sdc [input CLOCK_SDC]

# The constraints time the spare clock gates as open, with their tied-low
# enables held at 1. The timer passes no rising edge through a gate whose
# enable is held at 1, so the spare flops behind them would have no arrival.
# In function those gates are shut, and the tree is judged as it runs in
# function: the enables go back to their ties, and the spare flops have no
# clock here. Sign-off's clocks check times them open.
set spare_enables [get_pins -quiet [input CLOCK_SPARE_ENABLES]]
if {[llength $spare_enables] > 0} {
  unset_case_analysis $spare_enables
}

# The limits bound the tree itself, so the SDC's OCV derates are taken off.
unset_timing_derate
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  source [file join [input CLOCK_PLATFORM] setRC.tcl]
  set parasitics "estimated from placement"
  # The kit's clock wire value is far above that of the layers that carry
  # the tree, so the flow may name the layer that it builds the tree for.
  if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    append parasitics ", clock wires on $::env(CLOCK_WIRE_LAYER)"
  }
  estimate_parasitics -placement
}

# ==============================================================================
# Gates opened by a fix
# ==============================================================================

# A fix opens a spare gate by moving its enable to the tie-high net. The
# timer takes the tie as a constant 1 and, as with the case value above,
# passes no rising edge through the gate. Each opened gate's enable is
# therefore taken off its net in this session alone, never in a saved
# database, so that the flops behind it are clocked and judged with the rest.
set faults 0
set opened {}
if {[info exists ::env(CLOCK_OPEN)] && $::env(CLOCK_OPEN) ne ""} {
  set handle [open $::env(CLOCK_OPEN)]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    if {[llength $words] < 5} {
      puts "clock-tree: $corner FAIL $::env(CLOCK_OPEN):$number is unparsed: $line"
      exit 1
    }
    if {[lindex $words 4] eq "open"} {
      lappend opened [lindex $words 0]
    }
  }
  close $handle
}

set behind_open [dict create]
foreach gate $opened {
  set enable [get_pins -quiet $gate/ENA]
  set output [get_pins -quiet $gate/GCLK]
  if {[llength [get_cells -quiet $gate]] != 1} {
    puts "clock-tree: $corner FAIL opened gate $gate is not in the layout"
    incr faults
    continue
  }
  if {[llength $enable] != 1 || [llength $output] != 1} {
    puts "clock-tree: $corner FAIL opened gate $gate is no clock gate"
    incr faults
    continue
  }
  set net [get_nets -quiet -of_objects $enable]
  if {[llength $net] == 1} {
    disconnect_pin [get_full_name $net] $enable
  }

  # Register clock pins behind the gate, through buffers and inverters
  set pending [list $output]
  set seen {}
  set flops {}
  while {[llength $pending] > 0} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || [lsearch -exact $seen [get_full_name $net]] >= 0} {
      continue
    }
    lappend seen [get_full_name $net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend flops [get_full_name $load]
      }
    }
  }
  if {[llength $flops] == 0} {
    puts "clock-tree: $corner FAIL opened gate $gate clocks no register"
    incr faults
  }
  foreach flop $flops {
    dict set behind_open $flop $gate
  }
}
set shut_gates 0
foreach enable $spare_enables {
  if {[lsearch -exact $opened [get_full_name [get_cells -of_objects $enable]]] < 0} {
    incr shut_gates
  }
}
puts "clock-tree: $corner $shut_gates spare clock gates shut, as in function"
if {[llength $opened] > 0} {
  puts "clock-tree: $corner [llength $opened] spare clock gates opened by the fix, [dict size $behind_open] clock pins behind them"
}

# ==============================================================================
# Sinks
# ==============================================================================

# Register clock pins, and the SRAM pins that its view marks as clocks. The
# view gives wclk no timing check, so the timer does not count it as a
# register clock pin.
set sram_master [input CLOCK_SRAM_MASTER]
set sram_ports {}
foreach lib_pin [get_lib_pins */$sram_master/*] {
  if {[get_property $lib_pin is_clock]} {
    lappend sram_ports [get_name $lib_pin]
  }
}
set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $sram_ports] == 0 || [llength $srams] == 0} {
  puts "clock-tree: $corner FAIL no SRAM clock pins ([llength $srams] SRAMs, ports '$sram_ports')"
  exit 1
}

set sinks [all_registers -clock_pins]
foreach sram $srams {
  foreach port $sram_ports {
    lappend sinks [get_pins [get_full_name $sram]/$port]
  }
}
set sinks [lsort -unique $sinks]

# The spare flops behind the shut spare gates have no clock here, and leave
# the count. Those behind the opened gates must have one and are judged with
# the rest, and any other clock pin without a clock still fails below.
set shut 0
set clocked {}
set opened_pins {}
foreach pin $sinks {
  set full [get_full_name $pin]
  if {[dict exists $behind_open $full]} {
    if {[llength [get_property $pin clocks]] == 0} {
      puts "clock-tree: $corner FAIL $full behind opened gate [dict get $behind_open $full] has no clock"
      incr faults
      continue
    }
    dict unset behind_open $full
    lappend opened_pins $full
    lappend clocked $pin
  } elseif {[llength [get_property $pin clocks]] == 0
      && [string match [input CLOCK_SPARE_FLOPS] [get_full_name [get_cells -of_objects $pin]]]} {
    incr shut
  } else {
    lappend clocked $pin
  }
}
set sinks $clocked
puts "clock-tree: $corner $shut spare flops behind shut gates left out"

# Every pin behind an opened gate must be a register clock pin
dict for {pin gate} $behind_open {
  puts "clock-tree: $corner FAIL $pin behind opened gate $gate is no register clock pin"
  incr faults
}

# ==============================================================================
# Insertion delay and skew
# ==============================================================================

# Arrivals include the driving cell that the SDC puts on the clock port. A
# pin that no rising edge reaches reads as an infinite arrival.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || !(abs($time) < 1e30)} {
    return ""
  }
  return $time
}

set judged {}
foreach clock [all_clocks] {
  set name [get_name $clock]

  set arrivals {}
  set opened_arrivals {}
  foreach pin $sinks {
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
      continue
    }
    set time [arrival $pin]
    set full [get_full_name $pin]
    lappend judged $full
    if {$time eq ""} {
      puts "clock-tree: $corner FAIL $full has no arrival of $name"
      incr faults
      continue
    }
    lappend arrivals [list $time $full]
    if {[lsearch -exact $opened_pins $full] >= 0} {
      lappend opened_arrivals [list $time $full]
    }
  }
  if {[llength $arrivals] == 0} {
    puts "clock-tree: $corner FAIL clock $name reaches no register"
    incr faults
    continue
  }

  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  set skew [expr {$latest - $earliest}]
  set verdict PASS
  if {$latest > $insertion_max || $skew > $skew_max} {
    set verdict FAIL
    incr faults
  }

  puts [format "clock-tree: %s %s %-8s %6d sinks, insertion %6.1f ps (limit %s), skew %6.1f ps (limit %s), earliest %6.1f ps" \
    $corner $verdict $name [llength $arrivals] $latest $insertion_max $skew $skew_max $earliest]
  foreach entry [lrange [lreverse $arrivals] 0 [expr {$worst_count - 1}]] {
    puts [format "  latest   %7.1f ps  %s" {*}$entry]
  }
  foreach entry [lrange $arrivals 0 [expr {$worst_count - 1}]] {
    puts [format "  earliest %7.1f ps  %s" {*}$entry]
  }
  foreach entry [lsort -real -index 0 $opened_arrivals] {
    puts [format "  opened   %7.1f ps  %s" {*}$entry]
  }
}

# Every sink belongs to exactly one clock
if {[llength $judged] != [llength $sinks] || [llength [lsort -unique $judged]] != [llength $sinks]} {
  puts "clock-tree: $corner FAIL [llength $sinks] clock pins, [llength $judged] judged under some clock"
  incr faults
}

puts "clock-tree: $corner parasitics $parasitics"
exit [expr {$faults > 0}]
