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

# The router writes the congestion report only where gcells overflow, also
# where an edge is over its adjusted capacity with free tracks left, which
# it lets pass. Either stops the stage ahead of detailed routing.
proc check_overflow {file} {
  if {[file exists $file] && [file size $file] > 0} {
    error "route: global routing overflows, see $file"
  }
}

file delete $report_dir/route_congestion.rpt $report_dir/route_congestion_repair.rpt
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
check_overflow $report_dir/route_congestion.rpt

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
check_overflow $report_dir/route_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_scenes $report_dir/route_repaired.txt

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Gaps are filled ahead of detailed routing, widest cells first, so that the
# router sees the decaps' M1. Decaps placed after it can break spacing to
# the wires, and the narrow fillers alone would run to millions at the top.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Where the layout tool repairs a routed design in place, its hook does so
# here and writes the router's violations to the same report.
if {$hook_after_route ne ""} {
  source $hook_after_route
}

# Any violation left fails the stage, and the layout is kept beside it
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set report [open $report_dir/route_drc.rpt r]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "route: $violations router violations"
if {$violations > 0} {
  save_stage 6_route_violations
  error "route: $violations router violations, see $report_dir/route_drc.rpt"
}

save_stage 6_route
