# ---------------------------------------------------------------------------
# cpr_lane.func.sdc
# Lane partition constraints in mission mode
# ---------------------------------------------------------------------------

# ===== Clock =====
set core_period 851
create_clock -name clk -period $core_period [get_ports clk]

# ===== Mode =====
# Mission mode holds scan_en low, so the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cpr_lane.common.sdc]
