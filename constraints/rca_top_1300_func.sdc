# ============================================================================
# rca_top_1300_func.sdc
# Top level of the 1.3 GHz speed grade, functional mode
# ============================================================================

# Times are in ps and loads in fF.

# Budget set: base for sign-off, eco for the layout flow (the budgets that a
# later pin revision would be timed at, under the base's name of that set)
if {[info exists ::RCA_BUDGET]} {
  set rca_budget $::RCA_BUDGET
} elseif {[info exists ::env(RCA_BUDGET)]} {
  set rca_budget $::env(RCA_BUDGET)
} else {
  set rca_budget base
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  769.2
set hclk_period 3333.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the chip holds both scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Fractions of the 769.2 ps period. Sign-off's set is 45% on the fabric
# port, 40% on host-link inputs and 42% on host-link outputs. The layout flow
# times the fabric port at 53% and the egress at 52%, the figures of a later
# pin revision, so that such a revision needs no new layout of the paths
# behind them.
switch -- $rca_budget {
  base {
    set fabric_in    346.2
    set fabric_ready 346.2
    set egress_out   323.1
  }
  eco {
    set fabric_in    407.7
    set fabric_ready 407.7
    set egress_out   400.0
  }
  default {
    error "RCA_BUDGET is $rca_budget, expected base or eco"
  }
}
set delegation_in  307.7
set delegation_out 323.1
set ahb_in         1670
set ahb_out        1670

# Fabric notification and completion ports
set fabric_inputs [get_ports {fab_ntf_valid* fab_ntf_addr* fab_ntf_region* fab_ntf_epoch*
                              fab_cpl_valid* fab_cpl_region* fab_cpl_epoch*}]
set fabric_outputs [get_ports {fab_ntf_ready* fab_cpl_ready*}]
set_input_delay  {*}$clk_edge -max $fabric_in    $fabric_inputs
set_input_delay  {*}$clk_edge -min 0             $fabric_inputs
set_output_delay {*}$clk_edge -max $fabric_ready $fabric_outputs
set_output_delay {*}$clk_edge -min 0             $fabric_outputs

# Delegation messages
set delegation_inputs [get_ports {hl_dlg_valid hl_dlg_type* hl_dlg_region* hl_dlg_base*
                                  hl_dlg_size* hl_dlg_epoch* hl_dlg_tag*}]
set_input_delay  {*}$clk_edge -max $delegation_in  $delegation_inputs
set_input_delay  {*}$clk_edge -min 0               $delegation_inputs
set_output_delay {*}$clk_edge -max $delegation_out [get_ports hl_dlg_ready]
set_output_delay {*}$clk_edge -min 0               [get_ports hl_dlg_ready]

# Writeback egress
set egress_outputs [get_ports {hl_wb_valid* hl_wb_kind* hl_wb_block* hl_wb_mask*
                               hl_wb_region* hl_wb_epoch* hl_wb_tag*}]
set_output_delay {*}$clk_edge -max $egress_out    $egress_outputs
set_output_delay {*}$clk_edge -min 0              $egress_outputs
set_input_delay  {*}$clk_edge -max $delegation_in [get_ports hl_wb_ready]
set_input_delay  {*}$clk_edge -min 0              [get_ports hl_wb_ready]

# AHB-Lite slave, ahb_hresetn included
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite
                           ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]
set_input_delay  {*}$hclk_edge -max $ahb_in  $ahb_inputs
set_input_delay  {*}$hclk_edge -min 0        $ahb_inputs
set_output_delay {*}$hclk_edge -max $ahb_out $ahb_outputs
set_output_delay {*}$hclk_edge -min 0        $ahb_outputs

# Scan data pins. The tester holds them still in this mode, so they get a
# nominal 10% of the period, only to keep every port constrained.
set scan_budget 76.9
set hclk_chain 70
set scan_clk_inputs  {}
set scan_clk_outputs {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  lappend scan_clk_inputs  "scan_in\[$chain\]"
  lappend scan_clk_outputs "scan_out\[$chain\]"
}
set scan_hclk_input  [get_ports "scan_in\[$hclk_chain\]"]
set scan_hclk_output [get_ports "scan_out\[$hclk_chain\]"]
set_input_delay  {*}$clk_edge  -max $scan_budget [get_ports $scan_clk_inputs]
set_input_delay  {*}$clk_edge  -min 0            [get_ports $scan_clk_inputs]
set_output_delay {*}$clk_edge  -max $scan_budget [get_ports $scan_clk_outputs]
set_output_delay {*}$clk_edge  -min 0            [get_ports $scan_clk_outputs]
set_input_delay  {*}$hclk_edge -max $scan_budget $scan_hclk_input
set_input_delay  {*}$hclk_edge -min 0            $scan_hclk_input
set_output_delay {*}$hclk_edge -max $scan_budget $scan_hclk_output
set_output_delay {*}$hclk_edge -min 0            $scan_hclk_output

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# rst_n reaches only the reset synchronizer, whose registered output resets
# the top and the slices. Its wire from the pin is bounded to one clk period,
# and hold has no meaning for an asynchronous input.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossing between hclk and clk
# ----------------------------------------------------------------------------

# Register requests enter the clk side through two-flop synchronizers. The
# address and write data load at the hclk edge at which the request rises and
# are sampled only once the synchronizer has passed the request. One clk
# period bounds the wire into the first stage and the data wires, so the data
# has settled by then. Hold has no meaning here.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The acknowledge returns through a two-flop synchronizer on hclk. The read
# data and its ok flag are set at the clk edge at which the acknowledge rises
# and are sampled only once that synchronizer has passed it. One hclk period
# bounds these wires.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
