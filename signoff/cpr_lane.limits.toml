# ------------------------------------------------------------------
# cpr_lane.limits.toml
# Lane partition limits of the specification
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the planned 60,000 cells
cells = 120000

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.851
uncertainty_ns = [0.008, 0.025]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Routing layers
[routing]
top_layer = "M6"

# Static drop, the lane share of 2.4% at the workload power
[limits]
ir_drop_pct = 0.3

# Delay-line SRAM power. At N = 10 the SRAM is 64 x 320, counted at the
# 4 mW of the 64 x 256 macro scaled by its width.
[power]
macro_mw.fakeram7_64x320 = 5.0
