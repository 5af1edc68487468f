# ============================================================================
# images_1300.tcl
# Written by scripts/derive_1300.py from flow/images.tcl, the base's file; do not edit.
# Layout picture of one stage
# ============================================================================

source [file dirname [info script]]/config/common.tcl
source [file dirname [info script]]/config/$level.tcl

set stage $::env(FLOW_IMAGE_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {$level eq "rca_top_1300"} {
  read_lef $slice_lef
}
read_def $build_dir/$stage.def

# Placement: cells and macros alone. Routing: signal wires over the cells,
# without the supply grid.
set options {}
if {$stage eq "7_final"} {
  set name route
  foreach layer {M8 M9} {
    lappend options -display_option [list "Layers/$layer" false]
  }
  lappend options -display_option [list "Nets/Power" false]
  lappend options -display_option [list "Nets/Ground" false]
} else {
  set name place
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list "Layers/$layer" false]
  }
}

set die [[ord::get_db_block] getDieArea]
set longest_um [expr {max([$die dx], [$die dy]) / 1000.0}]
set resolution [expr {max(0.08, $longest_um / 1200.0)}]
file mkdir $build_dir/images
save_image -resolution $resolution {*}$options [file normalize $build_dir/images/$name.png]
