# ---------------------------------------------------------------------------
# cpr_top.shift.sdc
# Top-level constraints in scan shift
# ---------------------------------------------------------------------------

# ===== Clocks =====
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]

set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# ===== Mode =====
# Shift mode holds scan_en high, so every scan flip-flop loads its chain input.
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds test_mode high, which opens the clamps and the lane clock gates for the chains of lanes 2 and 3.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] cpr_top.common.sdc]
