# ============================================================================
# final.tcl
# Final database, netlist, parasitics and sign-off timing
# ============================================================================

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_scenes 6_route

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches. The
# netlist leaves out the cells without function: fillers, decaps and taps.
save_stage 7_final
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/7_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the three corners' files are
# the same extraction under each corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner {slow typical fast} {
  write_spef $build_dir/7_final_$corner.spef
}
read_spef $build_dir/7_final_slow.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_scenes $report_dir/final_timing.txt
report_clocks $report_dir/final_clocks.txt
report_insertion $report_dir/final_insertion.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_design_area > $report_dir/final_area.txt
report_cell_usage > $report_dir/final_cells.txt
