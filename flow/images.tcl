# ============================================================================
# images.tcl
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
if {$level eq "rca_top"} {
  read_lef $slice_lef
}
read_def $build_dir/$stage.def

# Cells and macros alone
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list "Layers/$layer" false]
}

set die [[ord::get_db_block] getDieArea]
set longest_um [expr {max([$die dx], [$die dy]) / 1000.0}]
set resolution [expr {max(0.08, $longest_um / 3000.0)}]
file mkdir $build_dir/images
save_image -resolution $resolution {*}$options [file normalize $build_dir/images/place.png]
