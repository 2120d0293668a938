# ==============================================================================
# andernach_tpl_portrait.limits.toml
# Sign-off limits of the portrait derivative
# ==============================================================================

# The portrait derivative is the block with the SYSREF modes fix in an outline
# of 1 to 1.6, long north to south: slices on the south edge, lanes on the
# north edge. Every other figure is the base revision's.

kind = "block"
kit  = "asap7"

# Twice the specification's 52,000 cells, because synthesis settings alone
# move the count by half.
cells = 104000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power at full rate
[power]
macro_mw.fakeregfile_64x64 = 1.5

# ==============================================================================
# Clocks
# ==============================================================================

# Main clock, 1.0625 GHz rounded down to 10 fs
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.94117
uncertainty_ns = [0.008, 0.028]

# Config clock
[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.028]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ==============================================================================
# Port budgets
# ==============================================================================

# Slice inputs
[[timing.port]]
name      = "slice_*"
modes     = ["func"]
input_pct = [0, 42]

# Lane outputs
[[timing.port]]
name       = "lane_*"
modes      = ["func"]
output_pct = [0, 40]

# Config stream
[[timing.port]]
name       = "cfg_in_*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

# Config responses
[[timing.port]]
name       = "cfg_out_*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

# SYSREF
[[timing.port]]
name      = "sysref"
modes     = ["func"]
input_pct = [0, 45]

# ==============================================================================
# Throughput and latency
# ==============================================================================

# Lane samples per cycle in the workload, at full rate
[[goal]]
figure = "bench_samples_per_cycle"
min    = 48

# Slice-pin to lane-pin latency beyond the programmed delay
[[goal]]
figure = "bench_latency_cycles"
max    = 12

# ==============================================================================
# Outline
# ==============================================================================

# The base revision's die area: the same cells and SRAMs at the same 45%
# starting utilization, turned to 1 to 1.6
[[goal]]
figure = "die_area_um2"
max    = 34800

# Core of 1 to 1.6, long north to south, within the rounding of rows and
# sites
[[goal]]
figure = "core_aspect"
value  = "core_height_um / core_width_um"
min    = 1.59
max    = 1.61
