# ============================================================================
# mimetite_rsp.limits.toml    Specification limits for sign-off
# ============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Planned size 33,000 cells; ceiling at twice that
cells = 66000

# ----------------------------------------------------------------------------
# Power integrity
# ----------------------------------------------------------------------------

# 2% per rail at 1.25 x FFT-phase power is 1.6% at the FFT-phase power itself,
# because static drop is linear in current.
[limits]
ir_drop_pct = 1.6

[power]
mode    = "func"
from_ns = "fft_start_ns"
to_ns   = "fft_end_ns"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "capture", "mbist"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "capture", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "tck"
modes          = ["func", "capture", "mbist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = ["clk", "pclk", "tck"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.23]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["smp_*"]
modes     = ["func", "capture", "mbist", "shift"]
input_ns  = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = ["tgt_*"]
modes     = ["func", "capture", "mbist", "shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["func", "capture", "mbist", "shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = ["tms", "tdi", "tdo", "trst_n"]
modes     = ["func", "capture", "mbist", "shift"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver    = "sg13g2_buf_2"
load_ff   = 50

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver    = "sg13g2_buf_2"
load_ff   = 50

[[timing.port]]
name      = "*"
modes     = ["func", "capture", "mbist", "shift"]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Last sample to last target, 9,216 / U + 3,500 cycles at U = 2
[[goal]]
figure = "bench_latency_cycles"
max    = 8108

# Twelve macros at full size: 8 x 2P 256x32, 1 x 1P 256x16, 3 x 1P 64x64
[[goal]]
figure = "macro_area_um2"
min    = 949700

# Outline fixed at RTL freeze: 52% utilization of the measured cell area
# gives a 2,260 x 1,551 um core in a 2,280.16 x 1,573.68 um die (ratio 1.45)
[[goal]]
figure = "die_area_um2"
max    = 3590000

# FFT-phase power of the workload at typ (the [power] window above): at most
# 75 mW, a quarter below the 99.8 mW of release 1.2
[[goal]]
figure = "power_mw"
max    = 75
