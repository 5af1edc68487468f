# ============================================================================
# rca_slice_1300_func.sdc
# Slice partition of the 1.3 GHz speed grade, functional mode
# ============================================================================

# Times are in ps and loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period 769.2

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the top holds both scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Derates and port electrical
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM's Liberty is typical only, so its arcs carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the slice's registers. The top
# balances its own registers to that mean within 40 ps, and each figure below
# carries that as its balance term.
#
#   group                 outside          top's share              budget
#   fabric inputs         407.7 (layout)   35 buffer, 40 balance    482.7
#   fabric ready outputs  407.7 (layout)   35 buffer, 40 balance    482.7
#   spine, both ways      top register     60% of the period        461.5
#   scan data             76.9 (nominal)   210 wire, 40 balance     326.9
#
# The outside figures are the top's layout budgets, 53% of the period, which
# a later pin revision of the top would be timed at, so such a revision
# needs no new layout of the slice. The buffer share is one
# buffer in the top's fabric strip and its wire. The spine gives the top 60%
# because its wires run along the die to the half merges and the south-east
# corner, while the slice registers its spine ports in its own south strip.
# The slice keeps 769.2 - 482.7 - 25 = 261.5 ps on fabric paths and 282.7 ps
# on spine paths.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

set fabric_in    482.7
set fabric_ready 482.7
set spine_in     461.5
set spine_out    461.5
set scan_budget  326.9
set strap_in     76.9

# Fabric port, north edge
set fabric_inputs [get_ports {fab_ntf_valid fab_ntf_addr* fab_ntf_region* fab_ntf_epoch*
                              fab_cpl_valid fab_cpl_region* fab_cpl_epoch*}]
set fabric_outputs [get_ports {fab_ntf_ready fab_cpl_ready}]
set_input_delay  {*}$clk_edge -max $fabric_in    $fabric_inputs
set_input_delay  {*}$clk_edge -min 0             $fabric_inputs
set_output_delay {*}$clk_edge -max $fabric_ready $fabric_outputs
set_output_delay {*}$clk_edge -min 0             $fabric_outputs

# Spine, south edge: reset copy, broadcast, walk, count query, writebacks,
# errors and status
set spine_inputs [get_ports {rst_n bc_valid bc_region* bc_live bc_base* bc_size*
                             bc_open_epoch* bc_closing bc_closing_epoch*
                             wk_valid wk_region* wk_parity cl_region* cl_parity
                             wb_ready}]
set spine_outputs [get_ports {cl_zero wb_valid wb_marker wb_block* wb_mask*
                              wb_region* wb_epoch* err_valid err_code* err_region*
                              err_epoch* err_second ev_evict init_done}]
set_input_delay  {*}$clk_edge -max $spine_in  $spine_inputs
set_input_delay  {*}$clk_edge -min 0          $spine_inputs
set_output_delay {*}$clk_edge -max $spine_out $spine_outputs
set_output_delay {*}$clk_edge -min 0          $spine_outputs

# The top ties slice_id to the copy's number, so the pins see only the wire
# from a tie cell, given a tenth of the period. At 769.2 ps the spine's budget
# into the check's error registers, which are ungated and clocked ahead of
# the mean, fails.
set_input_delay  {*}$clk_edge -max $strap_in [get_ports slice_id*]
set_input_delay  {*}$clk_edge -min 0         [get_ports slice_id*]

# Scan data pins. They are still in this mode and are timed only to keep
# every port constrained.
set_input_delay  {*}$clk_edge -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$clk_edge -min 0            [get_ports scan_in*]
set_output_delay {*}$clk_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0            [get_ports scan_out*]
