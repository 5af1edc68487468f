# ============================================================================
# route.tcl
# Global and detailed routing, fillers
# ============================================================================

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_scenes 5_cts

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# An overflow stops the stage here, ahead of detailed routing. The report
# file is written only where gcells overflow.
file delete $report_dir/route_congestion.rpt $report_dir/route_congestion_repair.rpt
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes $report_dir/route_global.txt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt -verbose
check_placement -verbose

estimate_parasitics -global_routing
report_scenes $report_dir/route_repaired.txt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 6_route
