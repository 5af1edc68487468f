# ============================================================================
# rca_slice.tcl
# Slice partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization      0.62
set core_margin      1.08
set logic_channel    34.0
set bank_pitch       84.0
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
set pins_south_west {scan_en scan_mode scan_in* scan_out* bc_*}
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
