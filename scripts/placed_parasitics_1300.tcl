# ============================================================================
# placed_parasitics_1300.tcl
# Written by scripts/derive_1300.py from scripts/placed_parasitics.tcl, the base's file; do not edit.
# Netlist and estimated parasitics of one placed level
# ============================================================================

set level    $::env(FLAT_LEVEL)
set layout   $::env(FLAT_LAYOUT)
set out_dir  $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Layout and libraries
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "rca_top_1300"} {
  read_lef $::env(FLAT_SLICE_LEF)
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_def $layout

# ----------------------------------------------------------------------------
# Estimates from placement
# ----------------------------------------------------------------------------

source $platform/setRC.tcl

file mkdir $out_dir
write_verilog $out_dir/$level.v
estimate_parasitics -placement -spef_file $out_dir/$level.spef
puts "placed_parasitics: $level netlist and estimated parasitics written"
