# ============================================================================
# rca_slice.tcl
# Slice partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization      0.62

# The released core height (release 1.0's outline, 69.6 x 381.5 um). It is
# kept while the cells fill it to at most 1.5 points over 62%, since the
# clock gates of release 1.3 brought the cells just over it; the floorplan
# check allows 2.5 points, and repair and the scan swap add under one.
set released_core_height 379.35
set released_fill_margin 0.015
set core_margin      1.08
set logic_channel    34.0
# The SRAMs are 84 um tall. Abutted, the obstruction of each one reaches
# the lowest pin of the one above (rd_out[0], 48 nm over its edge), so the
# rows stand 0.5 um apart.
set bank_pitch       84.5
set sram_halo        1.0

# Least height of the front-end and writeback-queue strips
set strip_min_height 12.0

# Instance names by unit, as patterns on the flat netlist
set tag_sram_pattern  {g_bank*u_tag_ram*}
set mask_sram_pattern {g_bank*u_mask_ram*}
set bank_index_regexp {g_bank\[([0-9]+)\]}
set front_patterns    {u_front.* u_shadow.* u_counters.* u_check.*}
set queue_patterns    {u_wbq.*}

# Pins: fabric north, spine south with the clock at the centre
set pins_north {fab_ntf_valid fab_ntf_ready fab_ntf_addr* fab_ntf_region* fab_ntf_epoch*
                fab_cpl_valid fab_cpl_ready fab_cpl_region* fab_cpl_epoch*}
set pins_south_west {scan_en scan_mode scan_in* scan_out* bc_* slice_id*}
set pins_south_centre {clk rst_n}
set pins_south_east {wk_* cl_* wb_* err_* ev_evict init_done}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers M2-M6
set clock_layers  M4-M6
set top_layer     M6

# Global routing capacity kept back by layer. Vertical tracks are short in
# the channel where the front end meets the writeback queue, and the hold
# buffers overflow M3 and M5 there with any held back, so these two keep all
# their tracks. M2 keeps room for pin access.
set routing_adjustments {M2 0.2 M3 0.0 M4 0.1 M5 0.0 M6 0.1}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Each M5 pair crosses every SRAM three times at this pitch, landing on its
# M4 rails. The M6 straps are the slice's supply pins for the top's M7.
set rail_width       0.018
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         5.4
set m5_offset        2.0
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.4
set m6_offset        0.513

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.70
set tap_distance     25

# Scan chains by clock and the port numbers that they use
set scan_chains      {clk {0 1 2 3 4 5 6 7}}
set scan_band        5.4
set sync_first_pattern {*sync*stage1*}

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

# Hold is repaired to 10 ps beyond the uncertainty at the fast corner. Flat
# timing of the agent reads hold inside a slice a few ps worse than the
# slice alone.
set hold_margin         10
