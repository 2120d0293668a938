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
puts "clock-tree: $corner [llength $spare_enables] spare clock gates shut, as in function"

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
# the count; any other clock pin without a clock still fails below.
set shut 0
set clocked {}
foreach pin $sinks {
  if {[llength [get_property $pin clocks]] == 0
      && [string match [input CLOCK_SPARE_FLOPS] [get_full_name [get_cells -of_objects $pin]]]} {
    incr shut
  } else {
    lappend clocked $pin
  }
}
set sinks $clocked
puts "clock-tree: $corner $shut spare flops behind shut gates left out"

# ==============================================================================
# Insertion delay and skew
# ==============================================================================

# Arrivals include the driving cell that the SDC puts on the clock port.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    return ""
  }
  return $time
}

set faults 0
set judged {}
foreach clock [all_clocks] {
  set name [get_name $clock]

  set arrivals {}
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
}

# Every sink belongs to exactly one clock
if {[llength $judged] != [llength $sinks] || [llength [lsort -unique $judged]] != [llength $sinks]} {
  puts "clock-tree: $corner FAIL [llength $sinks] clock pins, [llength $judged] judged under some clock"
  incr faults
}

puts "clock-tree: $corner parasitics $parasitics"
exit [expr {$faults > 0}]
