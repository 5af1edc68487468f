# ============================================================================
# place_1300.tcl
# Written by scripts/derive_1300.py from flow/place.tcl, the base's file; do not edit.
# Timing-driven global and detailed placement
# ============================================================================

source [file dirname [info script]]/common.tcl
load_stage 3_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# Spare room in the host-link block
set host_group [[ord::get_db_block] findGroup host_link]
if {$host_group ne "NULL" && [llength [$host_group getInsts]] > 0} {
  set_placement_padding -instances [$host_group getInsts] -left $host_link_padding -right $host_link_padding
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The placer's own buffering is left out, because it pushes the buffers that
# it makes inside a region out to the region's edge. Repair after placement
# buffers along the placed wires instead.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Every switching port gets a buffer of its own ahead of any logic, as
# sign-off asks. Clock ports and ports under case analysis are left out.
buffer_ports

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Stitched along the placed flops, before repair sees the new nets
source [file dirname [info script]]/scan_chains.tcl
set chain_report [open $report_dir/scan_chains.txt w]
foreach {clock ports} $scan_chains {
  set lengths [stitch_chains [ordered_flops $clock $scan_band] $ports $sync_first_pattern]
  foreach port $ports length $lengths {
    puts $chain_report "$clock $port $length"
  }
  puts "place: $clock chains of $lengths flops"
}
close $chain_report
if {$level eq "rca_slice_1300"} {
  set_max_transition 60 [get_ports scan_out*]
  set_max_transition 290 [current_design]
}

# ----------------------------------------------------------------------------
# Repair on placed wires, ideal clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_design
match_regions
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set timing_report $report_dir/place_timing.txt
report_worst_slack -max -digits 1                    > $timing_report
report_tns -digits 1                                >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end  >> $timing_report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/place_paths.txt

# Read-modify-write loop of each bank: SRAM read data back to SRAM inputs
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $srams] > 0} {
  report_checks -path_delay max -from $srams -to $srams -group_path_count 8 -digits 1 \
    > $report_dir/place_sram_loop.txt
}

report_design_area > $report_dir/place_area.txt

# Static drop with placed cells at a toggle rate of 0.2, each SRAM counted
# at its budget. The slice is fed at its M6 supply pins, the top at its
# bumps, with each slice drawing the power of the slice's own run.
# Scan inputs stay low and resets released in functional mode. Left at the
# input rate, scan_en would toggle every flop between D and its chain.
set_power_activity -input -activity 0.2
set_power_activity -input_ports [get_ports {scan_en scan_mode scan_in*}] -activity 0 -duty 0
set_power_activity -input_ports [get_ports -quiet {rst_n ahb_hresetn}] -activity 0 -duty 1
report_power > $report_dir/place_power.txt
set corner [sta::cmd_corner]
set power [lindex [sta::design_power $corner] 3]
foreach sram [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"] {
  set_pdnsim_inst_power -inst [get_full_name $sram] -power $sram_power
  set power [expr {$power - [lindex [sta::instance_power $sram $corner] 3] + $sram_power}]
}
set slices [get_cells -quiet -filter "ref_name == rca_slice_1300"]
if {[llength $slices] > 0} {
  set source [open $::env(FLOW_SLICE_POWER) r]
  set slice_power [string trim [read $source]]
  close $source
}
foreach slice $slices {
  set_pdnsim_inst_power -inst [get_full_name $slice] -power $slice_power
  set power [expr {$power + $slice_power}]
}
set summary [open $report_dir/place_power_total.txt w]
puts $summary [format "%.6f" $power]
close $summary
puts [format "place: %s draws %.1f mW" $level [expr {1000 * $power}]]

foreach net {VDD VSS} {
  if {$level eq "rca_top_1300"} {
    analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.vsrc
  } else {
    analyze_power_grid -net $net -source_type STRAPS
  }
}

save_stage 4_place

# ----------------------------------------------------------------------------
# Trial global route
# ----------------------------------------------------------------------------

# Placement estimates price every wire at the mean of the layers, which is
# far too slow for the long wires that cross the slices on M7. A global
# route after the database is saved gives their layers, and the next stage
# still starts from placed cells alone.
global_route -allow_congestion
estimate_parasitics -global_routing
set routed_report $report_dir/place_timing_routed.txt
report_worst_slack -max -digits 1                      > $routed_report
report_tns -digits 1                                  >> $routed_report
report_checks -path_delay max -group_path_count 20 -format end >> $routed_report
