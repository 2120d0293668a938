# ==============================================================================
# eco_common.tcl
# Lane pin order and netlist records of the late revision
# ==============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# ==============================================================================
# Lane pins
# ==============================================================================

# Ports in the order that runs south to north on the base east edge, one list
# for each lane, with the frame outputs ahead of lane 0
proc lane_pin_groups {} {
  set block [ord::get_db_block]
  set groups {}
  for {set lane 0} {[$block findBTerm "lane_valid\[$lane\]"] ne "NULL"} {incr lane} {
    set names {}
    if {$lane == 0} {
      for {set bit 0} {[$block findBTerm "lane_frame_count\[$bit\]"] ne "NULL"} {incr bit} {
        lappend names "lane_frame_count\[$bit\]"
      }
      lappend names lane_frame_start
    }
    for {set bit [expr {$lane * 48}]} {$bit < ($lane + 1) * 48} {incr bit} {
      lappend names "lane_data\[$bit\]"
    }
    lappend names "lane_valid\[$lane\]"
    lappend groups $names
  }
  return $groups
}

# ==============================================================================
# Netlist records
# ==============================================================================

# Master, place and orientation of every cell but fill
proc record_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $::fill_prefix* [$inst getName]]} {
      continue
    }
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# The pins of a net with the place and master of each cell, so that a net
# whose cells moved, were resized or were rewired reads differently
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$bterm getName] $shapes]
  }
  return [lsort $pins]
}

proc record_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [net_signature $net]
  }
  return $nets
}

# Cells of the clock tree, clock gates and registers, which the change must
# leave as they are
proc frozen_cells {} {
  set frozen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend frozen $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend frozen $inst
        break
      }
    }
  }
  return $frozen
}

# ==============================================================================
# Reports
# ==============================================================================

# Worst setup slack on the two port groups whose budgets the change tightens
proc report_ports {stage} {
  set report [file join $::flow_dir reports $stage.ports.rpt]
  tee -file $report -quiet [list report_checks -path_delay max -to [get_ports lane_*] -format full_clock_expanded]
  tee -file $report -append -quiet [list report_checks -path_delay max -from [get_ports slice_data*] -format full_clock_expanded]
  foreach {group objects} [list lane_outputs [list -to [get_ports lane_*]] slice_inputs [list -from [get_ports slice_data*]]] {
    set path [lindex [find_timing_paths -path_delay max {*}$objects] 0]
    if {$path eq ""} {
      error "$stage: no timed path for $group"
    }
    puts [format "%s: %s setup slack %.1f ps" $stage $group [get_property $path slack]]
  }
}

# ==============================================================================
# Port paths
# ==============================================================================

# Signal nets between the given ports and their registers, traced forward
# from inputs and backward from outputs through the buffers and gates between
proc port_path_nets {names} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    lappend queue [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net forward
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {$forward != [$iterm isInputSignal]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
          lappend queue [list $next $forward]
        }
      }
    }
  }
  return $found
}
