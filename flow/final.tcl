# ---------------------------------------------------------------------------
# final.tcl
# Final database, netlist and parasitics of a level
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views
read_db $results/eco.odb

# ===========================================================================
# Database
# ===========================================================================

global_connect
save_stage final
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_power.v
