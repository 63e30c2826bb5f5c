# ---------------------------------------------------------------------------
# cpr_lane.toml
# Sign-off configuration of the lane partition
# ---------------------------------------------------------------------------

include = "signoff/cpr_lane.limits.toml"
design  = "designs/cpr_lane.json"

# ===== Layout =====
[files]
synth = "build/cpr_lane/synth.v"
def   = "build/cpr_lane/final.def"
gds   = "build/cpr_lane/final.gds"

# ===== Modes =====
[[mode]]
name = "func"
sdc  = ["constraints/cpr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpr_lane.shift.sdc"]

# ===== Boundary budgets =====
# Every lane pin faces a top register beside the lane, and the top takes 35% of the cycle on its side.
# The top holds sym_ and st_ at least 30 ps past the mean arrival, which the lane counts on for hold
# (timing constraints, section 5.1), so only the inputs below keep a minimum delay of 0.
[[timing.port]]
name       = "*"
input_pct  = [3.6, 35]
output_pct = [0, 35]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name      = "ctl_*"
input_pct = [0, 35]

[[timing.port]]
name      = "rst_n"
input_pct = [0, 35]

[[timing.port]]
name      = "lane_index*"
input_pct = [0, 35]

[[timing.port]]
name      = "scan_in*"
input_pct = [0, 35]

# ===== Macros =====
[[macro]]
name  = "fakeram7_64x320"
lef   = "build/macros/fakeram7_64x320.lef"
lib   = { slow = "build/macros/fakeram7_64x320.lib", typical = "build/macros/fakeram7_64x320.lib", fast = "build/macros/fakeram7_64x320.lib" }
model = ["macros/fakeram7_64x320.v"]

# The top's history SRAM, which the bench around the lane instantiates
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# ===== Scan =====
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"
