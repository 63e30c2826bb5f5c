# ---------------------------------------------------------------------------
# cpr_top.half.sdc
# Top-level constraints at half rate
# ---------------------------------------------------------------------------

# ===== Clocks =====
set core_period 851
create_clock -name clk -period $core_period [get_ports clk]

set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# ===== Mode =====
# Mission mode holds scan_en low, so the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]

# Mission mode holds test_mode low, so the clamps follow their isolation enables.
set_case_analysis 0 [get_ports test_mode]

# At half rate the clamps of lanes 2 and 3 are closed, so every output of those lanes reaches the top as 0.
set_case_analysis 0 [get_pins g_switched*u_clamp.u_cell/B]

# At half rate the clocks of lanes 2 and 3 are stopped at their clock gates.
set_case_analysis 0 [get_pins {u_lane2_clock_gate.u_cell/ENA u_lane3_clock_gate.u_cell/ENA}]

source [file join [file dirname [info script]] cpr_top.common.sdc]
