# ---------------------------------------------------------------------------
# cpr_top.common.sdc
# Top-level margins, port budgets and crossings
# ---------------------------------------------------------------------------

# ===== Clock margins =====
set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ===== Derates =====
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The history SRAM has a typical view only, so it is derated by 10% each way in place of a slow and a fast view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ===== Drive and load =====
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# ===== clk: west edge, equalizer =====
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set_input_delay  {*}$core_outside -max 553 [get_ports {eq_valid eq_data*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {eq_valid eq_data*}]
set_output_delay {*}$core_outside -max 553 [get_ports {eq_phase* eq_drift*}]
set_output_delay {*}$core_outside -min 0   [get_ports {eq_phase* eq_drift*}]

# ===== clk: east edge, demapper =====
set demapper_outputs [get_ports {dm_valid dm_data* dm_lanes* dm_gain* dm_noise_var*}]
set_input_delay  {*}$core_outside -max 385 [get_ports dm_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports dm_ready]
set_output_delay {*}$core_outside -max 385 $demapper_outputs
set_output_delay {*}$core_outside -min 0   $demapper_outputs

# ===== ring_clk: north edge, ring and power control =====
set ring_outside [at_mean_arrival ring_clk]
set ring_budget  [expr {$ring_period / 2}]

set north_inputs  [get_ports {ring_in_valid ring_in_data* pwr_sw_good}]
set north_outputs [get_ports {ring_out_valid ring_out_data* pwr_sw_iso}]
set_input_delay  {*}$ring_outside -max $ring_budget $north_inputs
set_input_delay  {*}$ring_outside -min 0            $north_inputs
set_output_delay {*}$ring_outside -max $ring_budget $north_outputs
set_output_delay {*}$ring_outside -min 0            $north_outputs

# ===== South edge, scan =====
# Chain 8 is the ring_clk chain. Chains 0 to 7 are the core's and 9 to 40 the lanes', all on clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 41} {incr chain} {
    if {$chain == 8} continue
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_scan_budget [expr {0.10 * $core_period}]
set_input_delay  {*}$core_outside -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0                 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0                 [get_ports $core_scan_out]

set ring_scan_budget [expr {0.10 * $ring_period}]
set_input_delay  {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0                 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0                 [get_ports {scan_out[8]}]

# ===== Resets =====
# Both resets are asynchronous and enter only their reset synchronizers, which test mode bypasses. Their wires are
# bounded to one core period in place of a port budget, and hold is not checked because the synchronizers release them.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ===== Crossings between clk and ring_clk =====
# The clocks are asynchronous. Every crossing ends on a two-flop synchronizer or on held data that a synchronized
# request qualifies, so its delay is bounded to one core period instead of timed, and hold is not checked across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The board drives pwr_sw_good asynchronously, and it also enters a core synchronizer directly. A maximum delay
# counts the 5 ns input delay, so this bound adds one core period to it.
set_max_delay [expr {$ring_budget + $core_period}] -ignore_clock_latency -from [get_ports pwr_sw_good] -to [get_clocks clk]
