# ============================================================================
# load.tcl
# Session settings of the layout tool
# ============================================================================

set_effort high

# Repair spends area on slack, and closes every end it can reach
set_opt_config -area_per_period 20 -close_reachable 1
