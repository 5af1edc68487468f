# ============================================================================
# rca_slice_shift.sdc
# Slice partition, scan shift mode
# ============================================================================

# Times are in ps and loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000.0

create_clock -name clk -period $shift_period [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: scan_en selects the scan inputs and opens every clock gate,
# scan_mode is held high as at the top
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Every port gets 40% of the shift period, as at the top. The top's share of
# a scan wire (under 300 ps) fits in the 6 ns that the slice leaves over.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

set shift_budget 4000

set data_inputs [get_ports {rst_n slice_id* fab_ntf_valid fab_ntf_addr* fab_ntf_region* fab_ntf_epoch*
                            fab_cpl_valid fab_cpl_region* fab_cpl_epoch*
                            bc_valid bc_region* bc_live bc_base* bc_size*
                            bc_open_epoch* bc_closing bc_closing_epoch*
                            wk_valid wk_region* wk_parity cl_region* cl_parity
                            wb_ready scan_in*}]
set data_outputs [get_ports {fab_ntf_ready fab_cpl_ready cl_zero wb_valid wb_marker
                             wb_block* wb_mask* wb_region* wb_epoch* err_valid
                             err_code* err_region* err_epoch* err_second ev_evict
                             init_done scan_out*}]
set_input_delay  {*}$clk_edge -max $shift_budget $data_inputs
set_input_delay  {*}$clk_edge -min 0             $data_inputs
set_output_delay {*}$clk_edge -max $shift_budget $data_outputs
set_output_delay {*}$clk_edge -min 0             $data_outputs
