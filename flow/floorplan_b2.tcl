# ============================================================================
# floorplan_b2.tcl
# Written by scripts/derive_b2.py from flow/floorplan.tcl, the base's file; do not edit.
# Outline, macros, blockages and pins of one level
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {$level eq "rca_top_b2"} {
  read_lef $slice_lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design $level
read_sdc $sdc_file
source $rc_script
if {$hook_after_load ne ""} {
  source $hook_after_load
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [ord::get_db_tech]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Instance name without the escapes of the netlist
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc snap {value pitch} {
  return [expr {round(ceil($value / $pitch - 1e-9)) * $pitch}]
}

set site_master [[ord::get_db] findMaster $tap_cell]
set site_width  [um [[$site_master getSite] getWidth]]
set row_height  [um [[$site_master getSite] getHeight]]

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, which replaces them
# right after this step.
set db [ord::get_db]
proc cell_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$::db findMaster SDFH$drive$suffix]
  }
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set std_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [cell_area $inst]}]
    lappend macros $inst
  } else {
    set std_area [expr {$std_area + [cell_area $inst]}]
  }
}

# Standard cells of no group yet whose names fit any of the patterns
proc pattern_cells {patterns} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc total_area {cells} {
  set total 0.0
  foreach inst $cells {
    set total [expr {$total + [cell_area $inst]}]
  }
  return $total
}

# Cells that synthesis made across module borders carry no module path. Such
# a cell joins a group when every cell that it shares a net with is a
# member, so that the fence does not leave it outside. Nets with many pins
# (clock, reset, enables) are passed over.
proc absorb_glue {groups} {
  set joined 0
  foreach pass {1 2} {
    foreach inst [$::block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      if {[string first . [plain_name $inst]] >= 0} {
        continue
      }
      set homes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst} {
            set group [$neighbour getGroup]
            lappend homes [expr {$group eq "NULL" ? "none" : [$group getName]}]
          }
        }
      }
      set homes [lsort -unique $homes]
      if {[llength $homes] == 1 && [lindex $homes 0] in $groups} {
        [$::block findGroup [lindex $homes 0]] addInst $inst
        incr joined
      }
    }
  }
  puts "floorplan: $joined cells without a module path joined a group"
}

# A region of a group of cells, from a list of boxes in microns
proc add_region {name boxes cells} {
  set region [odb::dbRegion_create $::block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "floorplan: region %s holds %d cells, %.1f um2" $name [llength $cells] [total_area $cells]]
}

# Rows are cut where they cross a box in microns, keeping whole sites
proc cut_rows {x1 y1 x2 y2} {
  set left   [ord::microns_to_dbu $x1]
  set bottom [ord::microns_to_dbu $y1]
  set right  [ord::microns_to_dbu $x2]
  set top    [ord::microns_to_dbu $y2]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site   [$row getSite]
    set step   [$row getSpacing]
    set name   [$row getName]
    set orient [$row getOrient]
    set y      [$box yMin]
    set start  [$box xMin]
    set end    [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $start) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $start $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$start + (($right - $start + $step - 1) / $step) * $step}]
    set east_sites [expr {($end - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}

puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $std_area $macro_area]

# ============================================================================
# Slice
# ============================================================================

if {$level eq "rca_slice_b2"} {

  set sram [$db findMaster $sram_master]
  set sram_width  [um [$sram getWidth]]
  set sram_height [um [$sram getHeight]]

  # Outline
  set core_width  [snap [expr {2 * $sram_width + $logic_channel}] $site_width]
  set core_height [snap [expr {($std_area + $macro_area) / ($utilization * $core_width)}] $row_height]
  set banks_height [expr {$::env(FLOW_BANKS) * $bank_pitch}]
  set least_height [snap [expr {$banks_height + 2 * $strip_min_height}] $row_height]
  if {$core_height < $least_height} {
    set core_height $least_height
  }

  # A released outline is kept while the cells fill its core to at most the
  # margin over the utilization, so that a chip floorplan takes the new
  # layout in place of the released one and the released pins stay on its
  # edges. Only a larger netlist makes a taller slice.
  if {[info exists released_core_height]} {
    set released_fill [expr {($std_area + $macro_area) / ($core_width * $released_core_height)}]
    puts [format "floorplan: core height %.3f um at %.0f%%, the released %.3f um at %.1f%%" \
      $core_height [expr {100 * $utilization}] $released_core_height [expr {100 * $released_fill}]]
    if {$released_fill <= $utilization + $released_fill_margin} {
      set core_height $released_core_height
    }
  }

  set die_width  [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # Strips
  # The strips share the height left by the banks by their units' cell area.
  # The units are not fenced there: the spine's count query and error port
  # run from the south edge into the front end, and the placer is left to
  # put the front end between its two edges.
  set front_cells [pattern_cells $front_patterns]
  set queue_cells [pattern_cells $queue_patterns]
  set front_area [total_area $front_cells]
  set queue_area [total_area $queue_cells]
  set strips_height [expr {$core_height - $banks_height}]
  if {$front_area + $queue_area > 0} {
    set front_height [expr {$strips_height * $front_area / ($front_area + $queue_area)}]
  } else {
    set front_height [expr {$strips_height / 2.0}]
  }
  set front_height [expr {max($strip_min_height, min($strips_height - $strip_min_height, $front_height))}]
  set queue_height [snap [expr {$strips_height - $front_height}] $row_height]
  set front_height [expr {$strips_height - $queue_height}]
  puts [format "floorplan: core %.3f x %.3f um, front end strip %.2f um, queue strip %.2f um" \
    $core_width $core_height $front_height $queue_height]

  # Bank SRAMs
  # Bank 0 sits under the front end and the last bank above the queue. Tag
  # SRAMs are mirrored so that their pins face the channel from the west.
  # Each is moved by up to one track so that its M4 pins lie on the M4
  # tracks, where the router can reach them.
  set core_left   $core_margin
  set core_right  [expr {$core_margin + $core_width}]
  set banks_top   [expr {$core_margin + $core_height - $front_height}]
  foreach inst $macros {
    set name [plain_name $inst]
    if {![regexp $bank_index_regexp $name -> bank]} {
      error "floorplan: no bank index in SRAM $name"
    }
    set y [expr {$banks_top - ($bank + 1) * $bank_pitch}]
    if {[string match $tag_sram_pattern $name]} {
      place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
    } elseif {[string match $mask_sram_pattern $name]} {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $sram_width}] $y] -orientation R0
    } else {
      error "floorplan: SRAM $name is neither a tag nor a mask SRAM"
    }
    $inst setPlacementStatus FIRM
  }

  # Pins
  set south_split [expr {$die_width * 0.45}]
  set south_join  [expr {$die_width * 0.55}]
  set_io_pin_constraint -pin_names [get_ports $pins_north] -region top:*
  set_io_pin_constraint -pin_names [get_ports $pins_south_west] -region bottom:0-$south_split
  set_io_pin_constraint -pin_names [get_ports $pins_south_centre] -region bottom:$south_split-$south_join
  set_io_pin_constraint -pin_names [get_ports $pins_south_east] -region bottom:$south_join-$die_width
}

# ============================================================================
# Top
# ============================================================================

if {$level eq "rca_top_b2"} {

  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "rca_slice_b2"} {
      lappend slices $inst
    }
  }
  set slice_master [$db findMaster rca_slice_b2]
  set slice_width  [um [$slice_master getWidth]]
  set slice_height [um [$slice_master getHeight]]
  set count [llength $slices]

  # Outline
  set row_width  [expr {$count * $slice_width + ($count - 1) * $slice_channel}]
  set core_width [snap [expr {$row_width + 2 * $side_margin}] $site_width]
  set core_height [snap [expr {$fabric_strip + $slice_height + $spine_height}] $row_height]
  set die_width  [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl
  puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

  # Slices in one row under the fabric strip, slice i under fabric port i.
  # Each is moved by up to one track so that its M5 pins lie on the M5
  # tracks of the top.
  set slice_y [expr {$core_margin + $core_height - $fabric_strip - $slice_height}]
  set slice_x0 [expr {$die_width / 2.0 - $row_width / 2.0}]
  set slice_x0 [expr {floor($slice_x0 / $site_width) * $site_width}]
  set slice_pitch [expr {$slice_width + $slice_channel}]
  set slice_boxes {}
  foreach inst $slices {
    if {![regexp $slice_index_regexp [plain_name $inst] -> index]} {
      error "floorplan: slice instance [$inst getName] has no index"
    }
    set x [expr {$slice_x0 + $index * $slice_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    set x [um $x]
    set slice_y [um $y]
    dict set slice_boxes $index [list $x [expr {$x + $slice_width}]]
  }

  # Channels between slices keep their rows for the repeaters of the few
  # wires that cross the slice row (the clock, scan and events of the fabric
  # strip). A soft blockage keeps global placement out of them, while repair
  # and legalization may still use them.
  for {set index 0} {$index < $count - 1} {incr index} {
    set x1 [lindex [dict get $slice_boxes $index] 1]
    set x2 [lindex [dict get $slice_boxes [expr {$index + 1}]] 0]
    create_blockage -region [list $x1 $slice_y $x2 [expr {$slice_y + $slice_height}]] -soft
  }
  set cuts {}

  # Keep-out for the process monitor and thermal sensor
  set keepout_x1 [expr {$die_width / 2.0 - $keepout_width / 2.0}]
  set keepout_x2 [expr {$die_width / 2.0 + $keepout_width / 2.0}]
  set keepout_y2 $keepout_height
  create_blockage -region [list $keepout_x1 0 $keepout_x2 $keepout_y2]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer \
        [ord::microns_to_dbu $keepout_x1] 0 [ord::microns_to_dbu $keepout_x2] [ord::microns_to_dbu $keepout_y2]
    }
  }

  # Rows are cut at the keep-out too, so that no tap lands inside it
  lappend cuts [list $keepout_x1 0 $keepout_x2 $keepout_y2]
  foreach box $cuts {
    cut_rows {*}$box
  }

  # Host-link block in the south-east corner, AHB slave at the west end
  # Both stop short of the spine's top, so that the spine logic of the end
  # slices (broadcast branches, merge inputs) can sit beneath them.
  set spine_top  [expr {$core_margin + $spine_height}]
  set block_top  [expr {$spine_top - $spine_band}]
  set host_left  [expr {$die_width - $core_margin - $host_region_width}]
  set ahb_right  [expr {$core_margin + $ahb_region_width}]
  set core_right [expr {$die_width - $core_margin}]
  add_region host_link [list [list $host_left $core_margin $core_right $block_top]] \
    [pattern_cells $host_link_patterns]
  add_region ahb_slave [list [list $core_margin $core_margin $ahb_right $block_top]] \
    [pattern_cells $ahb_patterns]
  absorb_glue {host_link ahb_slave}

  # Registers that sample the fabric ports stay in the strip above the slices.
  # They take its lower half, and the upper half stays free for the buffers
  # that repair adds outside every region.
  set strip_bottom [expr {$slice_y + $slice_height}]
  set strip_top    [expr {$strip_bottom + $fabric_strip / 2.0}]
  add_region fabric_strip [list [list $slice_x0 $strip_bottom [expr {$slice_x0 + $row_width}] $strip_top]] \
    [pattern_cells $fabric_patterns]

  # Every other cell of the shared logic keeps to the spine. Only the cells
  # that repair adds later may go north of the slices.
  set spine_boxes [list \
    [list $ahb_right $core_margin $host_left $spine_top] \
    [list $core_margin $block_top $ahb_right $spine_top] \
    [list $host_left $block_top $core_right $spine_top]]
  add_region spine $spine_boxes [pattern_cells *]

  # Pins
  foreach index [dict keys $slice_boxes] {
    lassign [dict get $slice_boxes $index] x1 x2
    set names {}
    foreach bus $fabric_buses {
      set width [dict get $fabric_widths $bus]
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names [get_ports "${bus}\[[expr {$index * $width + $bit}]\]"]
      }
    }
    set_io_pin_constraint -pin_names $names -region top:$x1-$x2
  }
  set south_end [expr {floor(0.25 * $die_height)}]
  set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:0-[expr {min($east_pin_reach, $south_end)}]
  set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:0-[expr {min($spine_top, $south_end)}]
  set_io_pin_constraint -pin_names [get_ports hclk] -region left:[expr {$spine_top + 5}]-[expr {$spine_top + 15}]
  set_io_pin_constraint -pin_names [get_ports $pins_clock] \
    -region bottom:[expr {$keepout_x1 - $clock_pin_reach}]-$keepout_x1
  set_io_pin_constraint -pin_names [get_ports $pins_scan] \
    -region bottom:[expr {$keepout_x1 - $clock_pin_reach - $scan_pin_reach}]-[expr {$keepout_x1 - $clock_pin_reach}]
}

# ============================================================================
# Both levels
# ============================================================================

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# Taps
# Rows beside a macro are cut with a halo, and every piece left gets its taps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 1_floorplan
report_design_area
