# ============================================================================
# route.tcl
# Repair of the routed design in the layout tool
# ============================================================================

# Setup and hold are repaired on extracted wires, and the touched nets are
# routed again. A round that loses a met check or brings a router violation
# is taken back by the tool.
repair_routed_timing -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::rcx_rules] \
  -route_args [list -output_drc $::report_dir/route_drc.rpt]
