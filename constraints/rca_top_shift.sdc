# ============================================================================
# rca_top_shift.sdc
# Top level, scan shift mode
# ============================================================================

# Times are in ps and loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: scan_en selects the scan inputs and opens every clock gate,
# scan_mode holds the synchronized resets released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Derates and port electrical
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# Every port in shift gets 40% of the shift period.
set shift_budget 4000

# Ports on clk: fabric, host link and the clk scan chains
set hclk_chain 70
set clk_inputs [get_ports {fab_ntf_valid* fab_ntf_addr* fab_ntf_region* fab_ntf_epoch*
                           fab_cpl_valid* fab_cpl_region* fab_cpl_epoch*
                           hl_dlg_valid hl_dlg_type* hl_dlg_region* hl_dlg_base*
                           hl_dlg_size* hl_dlg_epoch* hl_dlg_tag* hl_wb_ready}]
set clk_outputs [get_ports {fab_ntf_ready* fab_cpl_ready* hl_dlg_ready
                            hl_wb_valid* hl_wb_kind* hl_wb_block* hl_wb_mask*
                            hl_wb_region* hl_wb_epoch* hl_wb_tag*}]
set scan_clk_inputs  {}
set scan_clk_outputs {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  lappend scan_clk_inputs  "scan_in\[$chain\]"
  lappend scan_clk_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$clk_edge -max $shift_budget $clk_inputs
set_input_delay  {*}$clk_edge -min 0             $clk_inputs
set_output_delay {*}$clk_edge -max $shift_budget $clk_outputs
set_output_delay {*}$clk_edge -min 0             $clk_outputs
set_input_delay  {*}$clk_edge -max $shift_budget [get_ports $scan_clk_inputs]
set_input_delay  {*}$clk_edge -min 0             [get_ports $scan_clk_inputs]
set_output_delay {*}$clk_edge -max $shift_budget [get_ports $scan_clk_outputs]
set_output_delay {*}$clk_edge -min 0             [get_ports $scan_clk_outputs]

# Ports on hclk: AHB-Lite and the hclk scan chain
set hclk_inputs [get_ports [list ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite \
                                 ahb_hsize* ahb_hwdata* ahb_hready "scan_in\[$hclk_chain\]"]]
set hclk_outputs [get_ports [list ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq \
                                  "scan_out\[$hclk_chain\]"]]
set_input_delay  {*}$hclk_edge -max $shift_budget $hclk_inputs
set_input_delay  {*}$hclk_edge -min 0             $hclk_inputs
set_output_delay {*}$hclk_edge -max $shift_budget $hclk_outputs
set_output_delay {*}$hclk_edge -min 0             $hclk_outputs

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# rst_n reaches only the reset synchronizer, which scan_mode holds released
# in this mode. Its wire is bounded to one shift period, and hold has no
# meaning for an asynchronous input.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossing between hclk and clk
# ----------------------------------------------------------------------------

# Chains never cross domains, but the functional request, acknowledge and
# held data paths between the clocks remain. Each is bounded by one shift
# period, and hold has no meaning across unrelated clocks.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Acknowledge and read data back toward hclk
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
