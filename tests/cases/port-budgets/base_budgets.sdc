# Base budgets in a late-revision check: 42% on slices, 40% on lanes
# expect: inputs slice_data\* below 50%
set_input_delay 0.395291 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_crossbar.g_row[5].g_slot[1].g_bit[10].partial_q[3]$_DFF_P_/CLK}] [get_ports {slice_data[0]}]
set_input_delay 0.395291 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_crossbar.g_row[5].g_slot[1].g_bit[10].partial_q[3]$_DFF_P_/CLK}] [get_ports {slice_data[100]}]
set_input_delay 0.395291 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_crossbar.g_row[5].g_slot[1].g_bit[10].partial_q[3]$_DFF_P_/CLK}] [get_ports {slice_data[101]}]
set_output_delay 0.376468 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_crossbar.g_row[5].g_slot[1].g_bit[10].partial_q[3]$_DFF_P_/CLK}] [get_ports {lane_data[0]}]
set_output_delay 0.376468 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_crossbar.g_row[5].g_slot[1].g_bit[10].partial_q[3]$_DFF_P_/CLK}] [get_ports {lane_data[100]}]
set_output_delay 0.376468 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_crossbar.g_row[5].g_slot[1].g_bit[10].partial_q[3]$_DFF_P_/CLK}] [get_ports {lane_data[101]}]
