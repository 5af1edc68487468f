# ============================================================================
# common.tcl
# Kit, libraries and paths shared by every stage
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set level        $::env(FLOW_LEVEL)
set build_dir    $::env(FLOW_BUILD)
set report_dir   $build_dir/reports
set threads      $::env(THREADS)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_L
set vt_tags      {L SL}
set sram_master  fakeram_256x128
set sram_lef     $platform_dir/lef/fakeram_256x128.lef
set sram_lib     $platform_dir/lib/NLDM/fakeram_256x128.lib
set sram_power   0.004

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Slow corner only at these stages: SS, 0.63 V, 100 C
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {SIMPLE:211120 INVBUF:220122 AO:211120 OA:211120} {
    lassign [split $group :] name date
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${vt}_SS_nldm_${date}.lib.gz
  }
}
lappend slow_libs $sram_lib

# Fast corner from the clock tree on: FF, 0.77 V, 0 C. The SRAM has a
# typical view alone, which serves both corners.
set fast_libs [string map {_SS_ _FF_} [lrange $slow_libs 0 end-1]]
lappend fast_libs $sram_lib

# Timing views of hardened blocks, at the top only
set block_libs [expr {[info exists ::env(FLOW_BLOCK_LIBS)] ? $::env(FLOW_BLOCK_LIBS) : ""}]
set block_libs_fast [expr {[info exists ::env(FLOW_BLOCK_LIBS_FAST)] ? $::env(FLOW_BLOCK_LIBS_FAST) : ""}]

set filler_cells {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$tag
  }
}

# Cells that no repair may pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG* SDFL*
                    DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

set rc_script    $platform_dir/setRC.tcl
set rcx_rules    $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Tool-specific hooks
# ----------------------------------------------------------------------------

# Options of the tree builder that the layout tool's hook adds
set clock_tree_options {}

# Each stage sources this file, if set, after the design is loaded.
set hook_after_load [expr {[info exists ::env(FLOW_HOOK_LOAD)] ? $::env(FLOW_HOOK_LOAD) : ""}]

# The routing stage sources this file, if set, after detailed routing.
set hook_after_route [expr {[info exists ::env(FLOW_HOOK_ROUTE)] ? $::env(FLOW_HOOK_ROUTE) : ""}]
