# ---------------------------------------------------------------------------
# cpr_lane.common.sdc
# Lane margins, drive, loads and boundary budgets
# ---------------------------------------------------------------------------

# ===== Clock margins =====
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ===== Derates =====
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The delay-line SRAM has a typical view only, so it is derated by 10% each way in place of a slow and a fast view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x*]

# ===== Drive and load =====
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# ===== Boundary budgets =====
# The top takes 35% of the cycle on its side of every lane pin, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside  [at_mean_arrival clk]
set boundary [expr {0.35 * $core_period}]

# West edge, symbols and broadcast state from the top's c+1 registers. The
# top's registers hold them at least 30 ps past the mean arrival at the
# fast corner, which the top checks at the lane pins through the lane's
# timing view (timing constraints, section 5.1).
set west_inputs [get_ports {sym_* st_*}]
set_input_delay {*}$outside -max $boundary $west_inputs
set_input_delay {*}$outside -min 30        $west_inputs

# West edge, innovations to the combiner input registers at c+10
set_output_delay {*}$outside -max $boundary [get_ports inn_*]
set_output_delay {*}$outside -min 0         [get_ports inn_*]

# East edge, delay-line and FIFO controls from the output stage
set_input_delay {*}$outside -max $boundary [get_ports ctl_*]
set_input_delay {*}$outside -min 0         [get_ports ctl_*]

# East edge, delayed symbols to the demapper port registers
set_output_delay {*}$outside -max $boundary [get_ports out_data]
set_output_delay {*}$outside -min 0         [get_ports out_data]

# Reset and index
set static_inputs [get_ports {rst_n lane_index}]
set_input_delay {*}$outside -max $boundary $static_inputs
set_input_delay {*}$outside -min 0         $static_inputs

# Scan chains
set_input_delay  {*}$outside -max $boundary [get_ports scan_in]
set_input_delay  {*}$outside -min 0         [get_ports scan_in]
set_output_delay {*}$outside -max $boundary [get_ports scan_out]
set_output_delay {*}$outside -min 0         [get_ports scan_out]
