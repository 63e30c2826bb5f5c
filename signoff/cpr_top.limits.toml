# ------------------------------------------------------------------
# cpr_top.limits.toml
# Top-level limits of the specification
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the planned 50,000 cells
cells = 100000

# Core and ring clocks, asynchronous to each other
[[timing.clock]]
name           = "clk"
modes          = ["func", "half"]
period_ns      = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "half"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# West edge, equalizer
[[timing.port]]
name      = "eq_*"
modes     = ["func", "half"]
input_ns  = [0.0, 0.553]
output_ns = [0.0, 0.553]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# East edge, demapper
[[timing.port]]
name      = "dm_*"
modes     = ["func", "half"]
input_ns  = [0.0, 0.385]
output_ns = [0.0, 0.385]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# North edge, ring and power control
[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "half"]
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "half"]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "pwr_*"
modes     = ["func", "half"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Routing layers
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Static drop. 3% at 1.25 times the workload power is 2.4% at the
# workload power, because the drop scales with current. The drops of the
# levels add: the top takes 2.1% and each lane 0.3%, since the lane read
# 0.22% at release 1.0.
[limits]
ir_drop_pct = 2.1

# SRAM power
[power]
macro_mw.fakeram_256x64 = 3.0

# Throughput, 4N symbols per cycle at N = 10
[[goal]]
figure = "bench_symbols_per_cycle"
min    = 40

# Tracking loop latency
[[goal]]
figure = "bench_loop_latency_cycles"
max    = 16

# Outline at 63% utilization. Routed cells and SRAMs of all levels at
# release 1.0: four lanes of 9,172 um2 of cells and two 64 x 320 SRAMs of
# 41.58 x 46.80 um, and the top's 9,748 um2 of cells and two 256 x 64
# SRAMs, 63,408 um2 in all. The lane's ring detector, added after RTL
# freeze, made the earlier figure of 59,985 um2 too small.
[[goal]]
figure = "die_area_um2"
max    = 100650
