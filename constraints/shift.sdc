# ==============================================================================
# shift.sdc
# Scan shift constraints of andernach_tpl, in ps and fF
# ==============================================================================

source /opt/signoff/sdc.tcl

set shift_period 10000.0

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ==============================================================================
# Variation
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ==============================================================================
# Mode
# ==============================================================================

# Scan test: clock gates open and reset synchronizers held released
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Spare clock gates, whose enables are tied low, are timed as open, as a
# later fix that ties an enable high will use them. The timer takes the tied
# enable as a constant that shuts the gate even with its test enable at 1,
# which would leave the spare flops without a clock and the chain hops after
# them without a launch in both modes. In shift the gates are open through
# test_mode; in function they are shut and the spare flops feed only scan
# inputs, so timing them adds paths and removes none. The netlist has no
# spares before the layout's spare stage.
set spare_enables [get_pins -quiet spare_*_icg*/ENA]
if {[llength $spare_enables] > 0} {
  set_case_analysis 1 $spare_enables
}

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ==============================================================================
# clk interfaces
# ==============================================================================

set clk_edge [at_mean_arrival clk]

set clk_inputs  [get_ports {slice_data* sysref scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                            scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                            scan_in[13] scan_in[14] scan_in[15]}]
set clk_outputs [get_ports {lane_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                            scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                            scan_out[13] scan_out[14] scan_out[15]}]

# Scan chains 0 to 15 and the idle functional ports
set_input_delay  {*}$clk_edge -max [expr {0.40 * $shift_period}] $clk_inputs
set_input_delay  {*}$clk_edge -min 0                              $clk_inputs
set_output_delay {*}$clk_edge -max [expr {0.40 * $shift_period}] $clk_outputs
set_output_delay {*}$clk_edge -min 0                              $clk_outputs

# ==============================================================================
# cfg_clk interfaces
# ==============================================================================

set cfg_edge [at_mean_arrival cfg_clk]

set cfg_inputs  [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready scan_in[16]}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid scan_out[16]}]

# Scan chain 16 and the idle configuration streams
set_input_delay  {*}$cfg_edge -max [expr {0.40 * $shift_period}] $cfg_inputs
set_input_delay  {*}$cfg_edge -min 0                              $cfg_inputs
set_output_delay {*}$cfg_edge -max [expr {0.40 * $shift_period}] $cfg_outputs
set_output_delay {*}$cfg_edge -min 0                              $cfg_outputs

# ==============================================================================
# Asynchronous inputs and crossings
# ==============================================================================

# rst_n and cfg_rst_n still reach the reset synchronizers. They get an
# arrival of 0 on clk, and the bound of one period replaces the clock relation.
set_input_delay {*}$clk_edge 0 [get_ports {rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_n cfg_rst_n}]
# The synchronizers resolve the release, so no removal check applies.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# No chain crosses clocks, so the only paths between clk and cfg_clk are the
# FIFO crossings of the functional mode. They keep the same bounds here.

# Command FIFO write pointer into its clk synchronizer
set_max_delay -ignore_clock_latency $shift_period -from [get_cells u_cmd_fifo.write_gray_q*] -to [get_cells u_cmd_fifo.u_write_gray_sync.first_q*]
# No hold check into the synchronizer's first stage
set_false_path -hold -from [get_cells u_cmd_fifo.write_gray_q*] -to [get_cells u_cmd_fifo.u_write_gray_sync.first_q*]

# Command FIFO read pointer into its cfg_clk synchronizer
set_max_delay -ignore_clock_latency $shift_period -from [get_cells u_cmd_fifo.read_gray_q*] -to [get_cells u_cmd_fifo.u_read_gray_sync.first_q*]
# No hold check into the synchronizer's first stage
set_false_path -hold -from [get_cells u_cmd_fifo.read_gray_q*] -to [get_cells u_cmd_fifo.u_read_gray_sync.first_q*]

# Response FIFO write pointer into its cfg_clk synchronizer
set_max_delay -ignore_clock_latency $shift_period -from [get_cells u_rsp_fifo.write_gray_q*] -to [get_cells u_rsp_fifo.u_write_gray_sync.first_q*]
# No hold check into the synchronizer's first stage
set_false_path -hold -from [get_cells u_rsp_fifo.write_gray_q*] -to [get_cells u_rsp_fifo.u_write_gray_sync.first_q*]

# Response FIFO read pointer into its clk synchronizer
set_max_delay -ignore_clock_latency $shift_period -from [get_cells u_rsp_fifo.read_gray_q*] -to [get_cells u_rsp_fifo.u_read_gray_sync.first_q*]
# No hold check into the synchronizer's first stage
set_false_path -hold -from [get_cells u_rsp_fifo.read_gray_q*] -to [get_cells u_rsp_fifo.u_read_gray_sync.first_q*]

# Command FIFO words into clk
set_max_delay -ignore_clock_latency $shift_period -from [get_cells u_cmd_fifo.storage_q*] -to [get_clocks clk]
# A word holds still for two clk edges before it is read
set_false_path -hold -from [get_cells u_cmd_fifo.storage_q*] -to [get_clocks clk]

# Response FIFO words into cfg_clk and cfg_out_data
set_max_delay -ignore_clock_latency $shift_period -from [get_cells u_rsp_fifo.storage_q*] -to [get_clocks cfg_clk]
# A word holds still for two cfg_clk edges before it is offered
set_false_path -hold -from [get_cells u_rsp_fifo.storage_q*] -to [get_clocks cfg_clk]
