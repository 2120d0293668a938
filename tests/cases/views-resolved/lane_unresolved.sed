# ==============================================================================
# lane_unresolved.sed
# One lane output delay left as the run wrote it, without the arrival
# ==============================================================================

# expect: ^FAIL func ss: output lane_valid\[0\] differs from the run

s/^set_output_delay [-0-9.]* \(-clock \[get_clocks {clk}\] -max -add_delay \[get_ports {lane_valid\[0\]}\]\)$/set_output_delay 376.468000 \1/
