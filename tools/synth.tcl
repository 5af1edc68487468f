# ============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ============================================================================
#
# Run as: gatesyn tools/synth.tcl
# Settings come from the environment, as the Makefile passes them.

set top       $::env(SYNTH_TOP)
set sources   $::env(SYNTH_SOURCES)
set sdc       $::env(SYNTH_SDC)
set out_dir   $::env(SYNTH_OUT)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set threads   $::env(THREADS)
set blackbox  [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set vt_list   $::env(SYNTH_VT)

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The sequential library of the first threshold comes first: it sets the
# units (ps, fF) and its flops are the only ones left usable below.
set groups {SEQ:220123 SIMPLE:211120 INVBUF:220122 AO:211120 OA:211120}
foreach vt $vt_list {
  foreach group $groups {
    lassign [split $group :] name date
    set file [glob -nocomplain $lib_dir/asap7sc7p5t_${name}_${vt}_SS_nldm_${date}.lib*]
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

# Every flop must have a scan twin (DFFHQN to SDFH after the floorplan), so
# the Q-output and low-phase flops are barred. Scan flops and clock gates
# stay out of mapping; the gates instantiated by rca_clock_gate remain.
# DFFASRHQNx1 stays usable for the reset synchronizer's two stages only.
set barred {*x1p*_ASAP7* *xp*_ASAP7*
            DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}
foreach vt [lrange $vt_list 1 end] {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  lappend barred DFF*_ASAP7_75t_$tag
}
set_dont_use $barred

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimized across module borders, and every cell then takes the
# path of its module, so that the floorplan can find a unit's cells.
set_keep_hierarchy -all -across

if {$blackbox ne ""} {
  read_rtl -top $top -blackbox $blackbox -include [file dirname [lindex $sources 0]] $sources
} else {
  read_rtl -top $top -include [file dirname [lindex $sources 0]] $sources
}
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

# Clock gates that the RTL instantiates are kept as placed, also those whose
# enable is constant in the function.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

# The inner stages guide eqcheck through the mapping. Writing them leaves
# synth.v byte for byte as it was.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
write_netlist -flat -paths $out_dir/synth.v

file mkdir $out_dir/reports
report_results                         > $out_dir/reports/synth_results.txt
report_cell_usage -flat                > $out_dir/reports/synth_cells.txt
report_estimate -path_count 4          > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20           > $out_dir/reports/synth_paths.txt
report_self_check                      > $out_dir/reports/synth_self_check.txt
