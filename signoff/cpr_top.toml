# ---------------------------------------------------------------------------
# cpr_top.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------------------

# The bump sites of each rail, as pad-sized sets of feed points on the M9
# straps, are written with the power grid by flow/bumps.py.
include = ["signoff/cpr_top.limits.toml", "build/cpr_top/feeds.toml"]
design  = "design.json"

# ===== Layout =====
[files]
synth = "build/cpr_top/synth.v"
def   = "build/cpr_top/final.def"
gds   = "build/cpr_top/final.gds"

# ===== Modes =====
[[mode]]
name = "func"
sdc  = ["constraints/cpr_top.func.sdc"]

[[mode]]
name = "half"
sdc  = ["constraints/cpr_top.half.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpr_top.shift.sdc"]

# ===== Port budgets in shift mode =====
# Shift mode keeps the mission budgets on the functional ports.
[[timing.port]]
name      = "eq_*"
modes     = ["shift"]
input_ns  = [0.0, 0.553]
output_ns = [0.0, 0.553]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "dm_*"
modes     = ["shift"]
input_ns  = [0.0, 0.385]
output_ns = [0.0, 0.385]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "pwr_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ===== Scan, clock and reset ports =====
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 10]
output_pct = [0, 10]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# Clocks and the asynchronous resets have no budget, only the board's driver.
[[timing.port]]
name   = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# ===== Macros =====
[[macro]]
name  = "fakeram7_64x320"
lef   = "build/macros/fakeram7_64x320.lef"
lib   = { slow = "build/macros/fakeram7_64x320.lib", typical = "build/macros/fakeram7_64x320.lib", fast = "build/macros/fakeram7_64x320.lib" }
model = ["macros/fakeram7_64x320.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "cpr_lane"
lef  = "build/cpr_lane/cpr_lane.lef"
gds  = "build/cpr_lane/final.gds"
lib  = { slow = "build/cpr_lane/cpr_lane.slow.lib", typical = "build/cpr_lane/cpr_lane.typical.lib", fast = "build/cpr_lane/cpr_lane.fast.lib" }

# ===== Crossings =====
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "half"]
reason = "outside pins, asserted asynchronously and released through a reset synchronizer of each clock"

# Test mode bypasses the reset synchronizers, so the resets reach the registers straight from the pins.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the tester holds both resets still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_sw_good"]
reason = "an outside pin from the board regulator, synchronized into ring_clk and straight into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_history.log_frozen", "u_out_stage.drain_busy", "u_ring.drop_sticky",
          "u_pwr_ctrl.clamp_request", "u_pwr_ctrl.clock_request", "u_pwr_ctrl.release_request",
          "u_pwr_ctrl.fault_sticky", "u_pwr_ctrl.rail_fault", "u_pwr_ctrl.u_fault_ring_sync.data_out",
          "u_ring.accept_enable", "u_ring.acknowledge", "u_ring.transfer_request"]
reason = "single control and status bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.release_stages[1]"]
reason = "the synchronized core reset, read in ring_clk through a two-flop synchronizer as the core's reset status"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.transfer_command", "u_ring.transfer_rate_half", "u_ring.transfer_rate_update",
          "u_ring.control_register", "u_ring.q_phase_register", "u_ring.q_drift_register",
          "u_ring.q_gain_register", "u_ring.r_floor_register", "u_ring.p_init_register",
          "u_ring.access_data", "u_ring.trace_address_register", "u_ring.drift_init_register",
          "u_ring.transfer_settings"]
reason = "ring registers held still while the core loads them under the synchronized transfer request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.hold_data", "u_ring.hold_error"]
reason = "the core's answer, held until the ring has seen the synchronized acknowledge"

# ===== Scan =====
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# ===== Faults =====
# Each patch puts one fault of an earlier release back into the RTL, and the
# run of the testbench that holds the checks of that fault must fail on it.
[[fault]]
name    = "preset_drift_correction"
patch   = "tests/faults/preset_drift_correction.patch"
command = "make sim-loop THREADS=2"
says    = "eq_phase af70a eq_drift 5773a, model af671 57730"

[[fault]]
name    = "rail_fault_in_sequence"
patch   = "tests/faults/rail_fault_in_sequence.patch"
command = "make sim-rail THREADS=2"
says    = "fall of pwr_sw_good in down_drain: POWER reads 00bc"

[[fault]]
name    = "ring_reset_settings"
patch   = "tests/faults/ring_reset_settings.patch"
command = "make sim-gaps THREADS=2"
says    = "eq_drift 00000, model 9dcf5 0d076"

[[fault]]
name    = "ring_reset_status"
patch   = "tests/faults/ring_reset_status.patch"
command = "make sim-gaps THREADS=2"
says    = "power-up: STATUS read at the first ring_clk edge that takes a word answered 000c"

[[fault]]
name    = "rail_fault_at_clamp_close"
patch   = "tests/faults/rail_fault_at_clamp_close.patch"
command = "make sim-rail THREADS=2"
says    = "fall of pwr_sw_good 300 ps before the clamps close: POWER reads 0081"
