# ---------------------------------------------------------------------------
# cpr_top.func.sdc
# Top-level constraints at full rate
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

source [file join [file dirname [info script]] cpr_top.common.sdc]
