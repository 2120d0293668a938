# ==============================================================================
# shared.toml
# Sign-off entries shared by the revisions and the speed grade
# ==============================================================================

# ==============================================================================
# Ports
# ==============================================================================

# Every input is driven by a BUFx4, and every output drives 3 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Asynchronous resets, whose bound is a set_max_delay
[[timing.port]]
name      = "*rst_n"
input_pct = [0, 0]

# Scan chains, idle in the functional mode of either revision
[[timing.port]]
name       = "scan_*"
modes      = ["func*"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Tester budget in scan shift, on every port
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ==============================================================================
# SRAM
# ==============================================================================

# The kit's view charges 1.345 pJ on every clock edge, about four times the
# specification's SRAM power. Every role reads a copy with its power set to
# zero, and the limits add the specification's figure to each instance. The
# kit's Verilog model has other ports than its LEF and Liberty.
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { slow = "build/synth/fakeregfile_64x64.lib", typical = "build/synth/fakeregfile_64x64.lib", fast = "build/synth/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into 17 chains after global placement"

# ==============================================================================
# Spare cells
# ==============================================================================

# The spare flops match no register of the RTL. In the functional mode their
# clock gates are shut (enable tied low, test enable on test_mode) and they
# hold an unknown power-up state, which the comparison cannot decide. Held
# open there, the gates let each spare flop load its D, which is tied low, so
# it is decided as a constant. Either way a spare flop drives only the next
# scan input, which scan_en = 0 shuts off, so no compared output or register
# depends on it.
[[inserted]]
hold   = { "spare_*_icg*/ENA" = 1 }
stage  = "layout"
reason = "spare flops, behind spare clock gates that are shut in function, match no RTL register and feed only the next scan input; the comparison holds their gates open so that each loads its tied-low D"

# ==============================================================================
# Crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, which clear their reset synchronizers at once and reach the other clock's synchronizer as data"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_fifo.write_gray_q", "u_cmd_fifo.read_gray_q", "u_rsp_fifo.write_gray_q", "u_rsp_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing per word, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_fifo.storage_q", "u_rsp_fifo.storage_q"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

# ==============================================================================
# Structure
# ==============================================================================

[[allow]]
what   = "constant_output"
names  = ["cfg_out_data[24]", "cfg_out_data[28]"]
reason = "bit 24 of a response header is reserved and bit 28 is the top bit of a status of at most 3; no register is wide enough to reach either bit in a data word"

[[allow]]
what   = "unread_input"
names  = ["cfg_in_data[24]", "cfg_in_data[25]", "cfg_in_data[26]", "cfg_in_data[27]", "cfg_in_data[28]"]
reason = "reserved bits of a request header, and above every writable register in a payload word"
