# ============================================================================
# rca_top.tcl
# Top-level settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set slice_lef        $::env(FLOW_SLICE_LEF)
set slice_index_regexp {slice(?:_|\[)([0-9]+)}
set core_margin      1.08
set side_margin      1.0
set slice_channel    10.0
set fabric_strip     10.0
set spine_height     75.0
set spine_band       20.0
set keepout_width    80.0
set keepout_height   50.0
set sram_halo        1.0

# Host-link block and AHB slave, as patterns on the flat netlist
set host_region_width 150.0
set host_link_patterns {u_dlg_ingress.* u_region_table.* u_close_engine.* u_sequence.* u_egress.*}
set ahb_region_width  100.0
set ahb_patterns      {u_ahb_slave.* u_reg_crossing.*}
set fabric_patterns   {u_fabric_events.*}

# Pins
set fabric_buses  {fab_ntf_valid fab_ntf_ready fab_ntf_addr fab_ntf_region fab_ntf_epoch
                   fab_cpl_valid fab_cpl_ready fab_cpl_region fab_cpl_epoch}
set fabric_widths {fab_ntf_valid 1 fab_ntf_ready 1 fab_ntf_addr 40 fab_ntf_region 5 fab_ntf_epoch 8
                   fab_cpl_valid 1 fab_cpl_ready 1 fab_cpl_region 5 fab_cpl_epoch 8}
set pins_east      {hl_dlg_* hl_wb_*}
set east_pin_reach 110.0
set pins_west      {ahb_*}
set pins_clock     {clk rst_n}
set clock_pin_reach 12.0
set pins_scan      {scan_en scan_mode scan_in* scan_out*}
set scan_pin_reach 150.0
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical   {M5 M7}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7
set top_layer     M7
set supply_layers {M8 M9}

# Global routing capacity kept back by layer. The spine's wires run east and
# west, and the band above the keep-out, the host-link block and the pins
# under the slices' south edges overflow M2 and M4 with more held back. M6
# keeps all of its tracks between straps. M3 keeps all of its tracks as
# well: with the clock gates of release 1.3, the M3 edge at the keep-out's
# north-east corner, which the keep-out's obstruction leaves four tracks,
# took four wires and went over with 5% or 10% held back. M3 carries 4.4%
# of the top's wire.
set routing_adjustments {M2 0.05 M3 0.0 M4 0.0 M5 0.1 M6 0.0 M7 0.1}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.018
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         5.4
set m5_offset        0.3
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.4
set m6_offset        0.513
set m7_width         0.544
set m7_pitch         10.8
set m7_offset        2.0
set m8_width         1.6
set m8_pitch         8.0
set m8_offset        2.0
set m9_width         1.6
set m9_pitch         8.0
set m9_offset        2.0

# M8 and M9 carry no resistance in the kit's wire values
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# Bumps on M9, one array for each net, the ground array offset by half a pitch
set bump_pitch       40.0
set bump_offset      20.0
set bump_pad         16.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.60

# Scan chains by clock and the port numbers that they use. Chains 0 to 63
# run through the slices.
set scan_chains      {clk {64 65 66 67 68 69} hclk {70}}
set scan_band        5.4
set sync_first_pattern {*sync*stage1*}

# Free sites kept beside each host-link cell, so that the revision's port
# buffers can be legalized there without moving its registers
set host_link_padding 3
set tap_distance     25

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set clock_rc_layer      M5
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_max_skew      40
set clock_cluster_size  20
set clock_buffer_prefix clkbuf
set sram_clock_buffer   BUFx6f_ASAP7_75t_L

# A leaf whose registers come more than this ahead of the tree's mean at SS
# gets a buffer of this cell ahead of them, in ps
set clock_leaf_lead     20
set clock_leaf_delay    BUFx4_ASAP7_75t_L
set hold_margin         10
