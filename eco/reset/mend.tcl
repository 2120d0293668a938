# ==============================================================================
# mend.tcl
# Engine reset synchronizer without a clear, in metal
# ==============================================================================

# Sourced right after rewire.tcl, whose cells and nets it takes. The clear of
# the packet engine's synchronizer goes to the tie-high net on the first
# stage's SETN, so that cfg_rst_n reaches the engine through host_rst_n alone.
# Where a buffer of its own drives both clears, its input moves instead.

set engine_tie [reset_fix_net $engine_first SETN]
set tie_driver [reset_fix_driver $engine_tie]
if {$tie_driver eq "NULL" || ![string match TIEHI* [[[$tie_driver getInst] getMaster] getName]]} {
  error "reset mend: [$engine_first getName]/SETN is not on a tie-high net"
}

if {$clear_buffer ne "NULL"} {
  move_pin [$clear_buffer findITerm A] $engine_tie
} else {
  foreach stage [list $engine_first $engine_second] {
    move_pin [$stage findITerm RESETN] $engine_tie
  }
}

# Nothing of the engine synchronizer may stay on cfg_rst_n or rst_n.
foreach stage [list $engine_first $engine_second] {
  set clear [reset_fix_net $stage RESETN]
  if {[reset_fix_port_of $clear] ne {}} {
    error "reset mend: [$stage getName]/RESETN still reaches [lindex [reset_fix_port_of $clear] 0]"
  }
}
puts "fix: engine synchronizer clear held high by [$engine_tie getName]"
