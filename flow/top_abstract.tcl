# ============================================================================
# top_abstract.tcl
# Top abstract, open over the keep-out
# ============================================================================

source [file dirname [info script]]/common.tcl

set view_dir $build_dir/views
file mkdir $view_dir
read_db $build_dir/7_final.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The floorplan blocks every routing layer over the keep-out with one box.
# The obstructions of the block itself, not of its instances, are that box.
set keepout {}
set keepout_obstructions {}
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] ne "NULL"} {
    continue
  }
  set box [$obstruction getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$keepout eq ""} {
    set keepout $corners
  } elseif {$corners ne $keepout} {
    error "top_abstract: blockages of two boxes, $keepout and $corners"
  }
  lappend keepout_obstructions $obstruction
}
if {$keepout eq ""} {
  error "top_abstract: no routing blockage over the keep-out in $build_dir/7_final.odb"
}

lassign [lmap value $keepout {expr {double($value) / $dbu}}] x1 y1 x2 y2
if {abs($x2 - $x1 - $keepout_width) > 1e-6 || abs($y2 - $y1 - $keepout_height) > 1e-6} {
  error "top_abstract: the blockage is [expr {$x2 - $x1}] x [expr {$y2 - $y1}] um,\
    the settings ask for $keepout_width x $keepout_height um"
}
puts [format "top_abstract: keep-out %.3f %.3f %.3f %.3f um on %d layers" \
  $x1 $y1 $x2 $y2 [llength $keepout_obstructions]]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The keep-out's own blockages are taken out of this session, and the
# database is not written back. Left in, they would count the Pad layer,
# which holds nothing else, as a layer in use over the whole block.
foreach obstruction $keepout_obstructions {
  odb::dbObstruction_destroy $obstruction
}
set uncut $view_dir/${level}_uncut.lef
write_abstract_lef -bloat_occupied_layers $uncut

# Every layer is then opened over the keep-out, where the chip places its
# process monitor and thermal sensor and routes to them.
exec python3 [file dirname [info script]]/lef_opening.py $uncut $view_dir/$level.lef \
  --opening {*}[lmap value [list $x1 $y1 $x2 $y2] {format %.4f $value}] >@ stdout 2>@ stderr
file delete $uncut
