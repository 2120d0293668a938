# ==============================================================================
# andernach_tpl.limits.toml
# Sign-off limits of the Andernach-TPL block
# ==============================================================================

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

# Main clock, 1.0625 GHz rounded down to 10 fs, in the functional mode of
# either revision (func, func_eco)
[[timing.clock]]
name           = "clk"
modes          = ["func*"]
period_ns      = 0.94117
uncertainty_ns = [0.008, 0.028]

# Config clock
[[timing.clock]]
name           = "cfg_clk"
modes          = ["func*"]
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

# Slice inputs and lane outputs of the base revision. The late revision's
# functional mode, func_eco, has tighter budgets on these ports in its own
# part, and the first entry that matches binds, so these two stop at the base
# revision's mode. They are optional because the late revision has no mode of
# that name.
[[timing.port]]
name      = "slice_*"
modes     = ["func"]
optional  = true
input_pct = [0, 42]

[[timing.port]]
name       = "lane_*"
modes      = ["func"]
optional   = true
output_pct = [0, 40]

# Config stream, in either revision
[[timing.port]]
name       = "cfg_in_*"
modes      = ["func*"]
input_pct  = [0, 45]
output_pct = [0, 45]

# Config responses, in either revision
[[timing.port]]
name       = "cfg_out_*"
modes      = ["func*"]
input_pct  = [0, 45]
output_pct = [0, 45]

# SYSREF, in either revision
[[timing.port]]
name      = "sysref"
modes     = ["func*"]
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

# Die at the specification's 45% starting utilization and 1.6:1, from the
# frozen RTL's cells after the scan swap (9,520 um2) and the 24 SRAM outlines
# (5,618 um2), plus the core margin: 34,454 um2, with 1% for rounding to rows
# and sites
[[goal]]
figure = "die_area_um2"
max    = 34800
