# ---------------------------------------------------------------------------
# detail_route.tcl
# Fillers, detailed routing and antenna repair
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views
read_db $results/grt.odb
read_timing $::env(SDC_FILE)

# ===========================================================================
# Fillers
# ===========================================================================

# Decaps and fillers go in before the router, so that no cell added later
# comes too near a wire.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ===========================================================================
# Detailed routing
# ===========================================================================

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $reports/route_drc.rpt \
  -droute_end_iter      $::env(DROUTE_ITERATIONS) \
  -verbose 1

# ===========================================================================
# Antennas
# ===========================================================================

check_antennas -report_file $reports/route_antenna.rpt
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $reports/route_drc.rpt \
    -droute_end_iter      $::env(DROUTE_ITERATIONS)
  check_antennas -report_file $reports/route_antenna.rpt
}

save_stage route
