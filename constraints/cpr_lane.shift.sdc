# ---------------------------------------------------------------------------
# cpr_lane.shift.sdc
# Lane partition constraints in scan shift
# ---------------------------------------------------------------------------

# ===== Clock =====
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]

# ===== Mode =====
# Shift mode holds scan_en high, so every scan flip-flop loads its chain input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] cpr_lane.common.sdc]
