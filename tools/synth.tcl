# ---------------------------------------------------------------------------
# synth.tcl
# gatesyn script for one level of the design
# ---------------------------------------------------------------------------

set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# ===========================================================================
# Libraries
# ===========================================================================

# The first Liberty file sets the units (ps, fF), so the SRAM views come last.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}

set_dont_use $::env(DONT_USE_CELLS)

# A higher price on leaky twins holds SLVT cells under a quarter of the cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ===========================================================================
# Design rules
# ===========================================================================

# Registers stay as written and store the value of the source, so that
# sign-off's register pairing and the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ===========================================================================
# Sources
# ===========================================================================

foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(VERILOG_FILES)

read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FILE)

# ===========================================================================
# Synthesis
# ===========================================================================

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/stages

# ===========================================================================
# Results
# ===========================================================================

write_netlist $results/synth.v
write_register_record $results/registers.tsv

report_results           > $reports/synth_results.txt
report_cell_usage -flat  > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 -format end > $reports/synth_ends.txt
report_checks -path_count 5 > $reports/synth_paths.txt
