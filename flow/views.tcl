# ============================================================================
# views.tcl
# Slice abstract and timing view for one corner
# ============================================================================

source [file dirname [info script]]/common.tcl

set stage   $::env(FLOW_VIEW_STAGE)
set corner  $::env(FLOW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------------

# A session holds one corner, so the view gets that corner's clock-to-output
# and checks and no other.
set corner_code [dict get {slow SS typical TT fast FF} $corner]
foreach lib [concat $slow_libs $block_libs] {
  read_liberty [string map [list _SS_ _${corner_code}_] $lib]
}
read_db $build_dir/$stage.odb

# The routed slice is timed with its built tree, so the view carries the
# slice's own insertion from the clock pin to its registers.
set ::clock_tree_built 1

# The views are timed without the input driving cells: a driving cell on the
# slice's ports would be counted again into every arc of the model.
set view_sdc $view_dir/${level}_views.sdc
set source [open $sdc_file r]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $view_sdc
source $rc_script

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_spef $build_dir/${stage}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
