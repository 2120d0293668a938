# ==============================================================================
# rewire.tcl
# Reset order fix in metal, within the spare-cell fix
# ==============================================================================

# Sourced by eco/sysref/fix.tcl after the SYSREF modes fix has taken its
# spares and before the changed nets are routed. The packet engine's reset
# synchronizer is cleared by cfg_rst_n and takes the host side's reset,
# NAND(second stage, not test_mode), from a spare as its data.

proc reset_fix_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "reset fix: no cell $name"
  }
  return $inst
}

proc reset_fix_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "reset fix: [$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc reset_fix_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A net that reaches the port through buffers and inverters alone, with the
# number of inverters on the way
proc reset_fix_port_of {net} {
  set inversions 0
  for {set step 0} {$step < 8} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $inversions]
    }
    set driver [reset_fix_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [reset_fix_net [$driver getInst] A]
  }
  return {}
}

# ==============================================================================
# Start nets
# ==============================================================================

set host_second   [reset_fix_inst u_rst_sync_cfg.u_second]
set engine_first  [reset_fix_inst u_rst_sync_cfg_main.u_first]
set engine_second [reset_fix_inst u_rst_sync_cfg_main.u_second]

set host_held   [reset_fix_net $host_second QN]
set config_clear [reset_fix_net $host_second RESETN]
if {[reset_fix_port_of $config_clear] ne {cfg_rst_n 0}} {
  error "reset fix: [$config_clear getName] is not cfg_rst_n"
}

# Synthesis gates the host reset with test_mode in an AND2 on the second
# stage's QN, whose other input is test_mode inverted.
set test_free {}
foreach iterm [$host_held getITerms] {
  set inst [$iterm getInst]
  if {[string match AND2* [[$inst getMaster] getName]]} {
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    set test_free [reset_fix_net $inst $other]
  }
}
if {$test_free eq {} || [reset_fix_port_of $test_free] ne {test_mode 1}} {
  error "reset fix: no inverted test_mode beside the host reset"
}

# The engine synchronizer's stages move from rst_n to cfg_rst_n. Where a
# buffer of its own drives both clears, its input moves instead.
set engine_clears {}
foreach stage [list $engine_first $engine_second] {
  set clear [reset_fix_net $stage RESETN]
  if {[reset_fix_port_of $clear] ne {rst_n 0}} {
    error "reset fix: [$stage getName] is not cleared by rst_n"
  }
  lappend engine_clears $clear
}
set clear_buffer NULL
set engine_clear [lindex $engine_clears 0]
if {$engine_clear eq [lindex $engine_clears 1] && [llength [$engine_clear getITerms]] == 3} {
  set clear_buffer [reset_fix_driver $engine_clear]
  if {$clear_buffer ne "NULL" && [string match BUF* [[[$clear_buffer getInst] getMaster] getName]]} {
    set clear_buffer [$clear_buffer getInst]
  } else {
    set clear_buffer NULL
  }
}

# ==============================================================================
# Spare NAND2
# ==============================================================================

# The free NAND2 nearest the middle of the two synchronizers
lassign [centre $host_second] host_x host_y
lassign [centre $engine_first] engine_x engine_y
set synchronizers_middle [list [expr {($host_x + $engine_x) / 2}] [expr {($host_y + $engine_y) / 2}]]
set nand_master NAND2x1_ASAP7_75t_R
set host_nand {}
set best 0
if {[dict exists $free $nand_master]} {
  foreach inst [dict get $free $nand_master] {
    if {![is_free $inst]} {
      continue
    }
    set reach [distance [centre $inst] $synchronizers_middle]
    if {$host_nand eq {} || $reach < $best} {
      set host_nand $inst
      set best $reach
    }
  }
}
if {$host_nand eq {}} {
  error "reset fix: no free $nand_master"
}
puts [format "fix: reset order from %s, %.1f um from the synchronizers' middle" \
  [$host_nand getName] [dbu_to_microns $best]]

# ==============================================================================
# Rewiring
# ==============================================================================

set host_reset [odb::dbNet_create $block reset_fix_host_rst_n]
move_pin [$host_nand findITerm A] $host_held
move_pin [$host_nand findITerm B] $test_free
move_pin [$host_nand findITerm Y] $host_reset
move_pin [$engine_first findITerm D] $host_reset
if {$clear_buffer ne "NULL"} {
  move_pin [$clear_buffer findITerm A] $config_clear
} else {
  foreach stage [list $engine_first $engine_second] {
    move_pin [$stage findITerm RESETN] $config_clear
  }
}
lappend used [list $host_nand logic "reset_order_host_rst_n $nand_master"]
puts "fix: engine synchronizer cleared by [$config_clear getName], data on [$host_reset getName]"
