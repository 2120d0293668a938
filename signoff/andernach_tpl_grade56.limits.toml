# ==============================================================================
# andernach_tpl_grade56.limits.toml
# Sign-off limits of the 56 GS/s speed grade
# ==============================================================================

# The speed grade is the base revision closed for a 56 GS/s converter: the
# same function, outline and pin plan, with the main clock at 56 GS/s / 48.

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

# SRAM power at full rate: 1.5 mW at 1.0625 GHz, scaled with the clock to
# 1.1667 GHz (1.647 mW) and rounded up
[power]
macro_mw.fakeregfile_64x64 = 1.65

# ==============================================================================
# Clocks
# ==============================================================================

# Main clock, 56 GS/s / 48 = 1.16667 GHz, rounded down to 10 fs
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.85714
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

# The base revision's outline, so that the speed grade is placed in its stead
# without a change at the top level
[[goal]]
figure = "die_area_um2"
max    = 34800
