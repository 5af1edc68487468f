# ============================================================================
# load_1300.tcl
# Written by scripts/derive_1300.py from tools/hooks/load.tcl, the base's file; do not edit.
# Session settings of the layout tool
# ============================================================================

set_effort high

# Repair spends area on slack, and closes every end it can reach
set_opt_config -area_per_period 20 -close_reachable 1

# No buffers against crosstalk onto resets, block inputs and wires over the
# hardened blocks: sign-off times without crosstalk, and no limit asks for
# them.
set_signoff_parts -noise_cures 0

# At the top, repair keeps the logic as synthesized. Cones that it rebuilds
# between the fabric ports and the spine land over the slice row, where no
# row can take them, and legalization moves them by hundreds of microns.
if {$::level eq "rca_top_1300"} {
  set_opt_config -keep_logic 1
  # Every stage's repair holds slew to 290 ps, nine tenths of the
  # cells' limit (see scripts/derive_1300.py)
  set_max_transition 290 [current_design]
}

# The tree builder spends skew on timing unless a limit bounds it
if {[info exists ::clock_max_skew]} {
  set ::clock_tree_options [list -max_skew $::clock_max_skew]
}
