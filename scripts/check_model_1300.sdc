# ============================================================================
# check_model_1300.sdc
# Written by scripts/derive_1300.py from scripts/check_model.sdc, the base's file; do not edit.
# Comparison constraints of the top and its model
# ============================================================================

# Times are in ps and loads in fF. Both sides are timed with zero port
# delays and no driving cell, so each slack differs from the other side's by
# the difference in the arc alone.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 769.2  [get_ports clk]
create_clock -name hclk -period 3333.0 [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Mode and loads
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# clk side: fabric, host link, reset and the scan chains of clk
set clk_inputs [get_ports {fab_ntf_valid* fab_ntf_addr* fab_ntf_region* fab_ntf_epoch*
                           fab_cpl_valid* fab_cpl_region* fab_cpl_epoch*
                           hl_dlg_valid hl_dlg_type* hl_dlg_region* hl_dlg_base*
                           hl_dlg_size* hl_dlg_epoch* hl_dlg_tag* hl_wb_ready rst_n}]
set clk_outputs [get_ports {fab_ntf_ready* fab_cpl_ready* hl_dlg_ready hl_wb_*} -filter "direction == output"]
set_input_delay  0 -clock clk $clk_inputs
set_output_delay 0 -clock clk $clk_outputs

# hclk side: the AHB-Lite slave, ahb_hresetn included
set_input_delay  0 -clock hclk [get_ports {ahb_*} -filter "direction == input"]
set_output_delay 0 -clock hclk [get_ports {ahb_*} -filter "direction == output"]

# Chains 0 to 69 shift on clk and chain 70 on hclk
set hclk_chain 70
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  set_input_delay  0 -clock clk [get_ports "scan_in\[$chain\]"]
  set_output_delay 0 -clock clk [get_ports "scan_out\[$chain\]"]
}
set_input_delay  0 -clock hclk [get_ports "scan_in\[$hclk_chain\]"]
set_output_delay 0 -clock hclk [get_ports "scan_out\[$hclk_chain\]"]
