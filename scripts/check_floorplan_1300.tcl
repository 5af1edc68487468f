# ============================================================================
# check_floorplan_1300.tcl
# Written by scripts/derive_1300.py from scripts/check_floorplan.tcl, the base's file; do not edit.
# Final layout and flow settings against the floorplan targets
# ============================================================================
#
# Run as: openroad -no_init -exit scripts/check_floorplan_1300.tcl
# with FLOW_LEVEL, FLOW_DEF (the final layout), FLOW_PLACE_DEF (the slice's
# placement, for the utilization) and the settings that the Makefile passes.

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/config/common.tcl
source $flow_dir/config/$level.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization of the slice is held to 62% within 2.5 points either way. Repair
# and the scan swap add about 3% of cell area after the outline is set, which
# is under one point here; more than 2.5 points means that the outline no
# longer follows the netlist.
set target_utilization 0.62
set utilization_margin 0.025
set slvt_limit         0.35
set channel_limit      12.0
set keepout_size       {80.0 50.0}
set slice_top_layer    M6
set top_top_layer      M7
set top_supply_layers  {M8 M9}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {$level eq "rca_top_1300"} {
  read_lef $slice_lef
}
set layout_def $::env(FLOW_DEF)
read_def $layout_def

# The ECO revision moves the host-link pins to the south edge
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "base"}]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Each figure names the DEF that it was taken from
proc result {ok name detail {def ""}} {
  set from [file tail [expr {$def eq "" ? $::layout_def : $def}]]
  if {$ok} {
    puts [format "PASS  %-22s %-12s %s" $name $from $detail]
  } else {
    puts [format "FAIL  %-22s %-12s %s" $name $from $detail]
    incr ::failures
  }
}

set place_def [expr {[info exists ::env(FLOW_PLACE_DEF)] ? $::env(FLOW_PLACE_DEF) : ""}]
if {$level eq "rca_slice_1300"} {
  puts "check_floorplan: $level, layout $layout_def, placement [expr {$place_def eq "" ? "none" : $place_def}]"
} else {
  puts "check_floorplan: $level, layout $layout_def"
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

set die [$block getDieArea]
set die_left   [um [$die xMin]]
set die_bottom [um [$die yMin]]
set die_right  [um [$die xMax]]
set die_top    [um [$die yMax]]

# Core of a block from its rows, in um, or nothing without rows
proc core_box {block} {
  set units [$block getDefUnits]
  set left   1e12
  set bottom 1e12
  set right  -1e12
  set top    -1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left   [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right  [expr {max($right, [$box xMax])}]
    set top    [expr {max($top, [$box yMax])}]
  }
  if {$right < $left} {
    return {}
  }
  return [lmap edge [list $left $bottom $right $top] {expr {double($edge) / $units}}]
}

set core [core_box $block]
if {$core eq ""} {
  result 0 rows "the design has no rows"
  exit 1
}
lassign $core core_left core_bottom core_right core_top

# Instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Pin side of a port: the die edge that its shape touches
proc pin_side {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
      set layer [[$box getTechLayer] getName]
      set distances [list \
        north [expr {$::die_top - [um [$box yMax]]}] \
        south [expr {[um [$box yMin]] - $::die_bottom}] \
        east  [expr {$::die_right - [um [$box xMax]]}] \
        west  [expr {[um [$box xMin]] - $::die_left}]]
      set side none
      foreach {name distance} $distances {
        if {$distance < 0.05} {
          set side $name
        }
      }
      return [list $side $x $y $layer]
    }
  }
  return {unplaced 0 0 none}
}

# Ports whose names fit the patterns, with their side, place and layer
proc ports_of {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [list [$bterm getName] {*}[pin_side $bterm]]
        break
      }
    }
  }
  return $found
}

# Every port of the patterns lies on the side and within the span
proc check_side {name patterns side {low -1e9} {high 1e9}} {
  set ports [ports_of $patterns]
  if {[llength $ports] == 0} {
    result 0 $name "no port fits $patterns"
    return
  }
  set wrong {}
  foreach port $ports {
    lassign $port port_name port_side x y
    set along [expr {$side in {north south} ? $x : $y}]
    if {$port_side ne $side || $along < $low || $along > $high} {
      lappend wrong "$port_name ($port_side [format %.1f $x] [format %.1f $y])"
    }
  }
  set span [expr {$low > -1e8 ? [format " %.1f-%.1f um" $low $high] : ""}]
  result [expr {[llength $wrong] == 0}] $name \
    "[llength $ports] ports on the $side edge$span[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}

# Level of a routing layer by name
proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# ============================================================================
# Slice
# ============================================================================

if {$level eq "rca_slice_1300"} {

  # Utilization: cells, taps and macros over the core, at placement. The
  # final layout adds the clock tree, repair buffers, decap and fill, so the
  # placement DEF is read into a database of its own.
  if {$place_def eq "" || ![file readable $place_def]} {
    result 0 utilization "no placement DEF (FLOW_PLACE_DEF '$place_def')" none
  } else {
    set place_db [odb::dbDatabase_create]
    foreach lef [list $tech_lef {*}$cell_lefs $sram_lef] {
      odb::read_lef $place_db $lef
    }
    set place_block [[odb::read_def [$place_db getTech] $place_def] getBlock]
    set place_units [$place_block getDefUnits]
    set used_area 0.0
    foreach inst [$place_block getInsts] {
      set master [$inst getMaster]
      set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $place_units / $place_units}]
    }
    set place_core [core_box $place_block]
    if {$place_core eq ""} {
      result 0 utilization "the placement has no rows" $place_def
    } else {
      lassign $place_core left bottom right top
      set utilization [expr {$used_area / (($right - $left) * ($top - $bottom))}]
      result [expr {abs($utilization - $target_utilization) <= $utilization_margin}] utilization \
        [format "%.1f%% (target %.0f%% within %.1f points)" [expr {100 * $utilization}] \
          [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]] $place_def
    }
    odb::dbDatabase_destroy $place_db
  }

  # Bank SRAMs: tag mirrored on the west edge, mask on the east edge
  set tags 0
  set masks 0
  set wrong {}
  foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[string match $tag_sram_pattern $name]} {
      incr tags
      if {abs([um [$box xMin]] - $core_left) > 0.01 || $orient ne "MY"} {
        lappend wrong "$name $orient at [format %.2f [um [$box xMin]]]"
      }
    } elseif {[string match $mask_sram_pattern $name]} {
      incr masks
      if {abs([um [$box xMax]] - $core_right) > 0.01 || $orient ne "R0"} {
        lappend wrong "$name $orient at [format %.2f [um [$box xMin]]]"
      }
    } else {
      lappend wrong "$name is neither a tag nor a mask SRAM"
    }
  }
  set banks $::env(FLOW_BANKS)
  result [expr {[llength $wrong] == 0 && $tags == $banks && $masks == $banks}] macros \
    "$tags tag and $masks mask SRAMs for $banks banks[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"

  # Pin sides
  check_side fabric_pins_north $pins_north north
  set spine [concat $pins_south_west $pins_south_centre $pins_south_east]
  check_side spine_pins_south $spine south
  set centre [expr {($die_left + $die_right) / 2.0}]
  set reach [expr {0.1 * ($die_right - $die_left)}]
  check_side clock_pin_centre clk south [expr {$centre - $reach}] [expr {$centre + $reach}]

  set top_level $slice_top_layer
}

# ============================================================================
# Top
# ============================================================================

if {$level eq "rca_top_1300"} {

  # Slices in one row under the north edge, channels at most 12 um
  set slices [lsort -real -index 1 [lmap inst $macros {list $inst [um [[$inst getBBox] xMin]]}]]
  set widest 0.0
  set rows_apart 0
  set previous ""
  foreach entry $slices {
    set box [[lindex $entry 0] getBBox]
    if {$previous ne ""} {
      set widest [expr {max($widest, [um [$box xMin]] - [um [$previous xMax]])}]
      if {[$box yMin] != [$previous yMin]} {
        set rows_apart 1
      }
    }
    set previous $box
  }
  result [expr {[llength $slices] == 8 && $widest <= $channel_limit && !$rows_apart}] slice_channels \
    [format "%d slices in %s, widest channel %.2f um (at most %.0f)" [llength $slices] \
      [expr {$rows_apart ? "several rows" : "one row"}] $widest $channel_limit]

  # Keep-out: centred on the south edge, no cell, blocked on every layer
  lassign $keepout_size keepout_width keepout_height
  set keepout_x1 [expr {($die_left + $die_right - $keepout_width) / 2.0}]
  set keepout_x2 [expr {$keepout_x1 + $keepout_width}]
  set keepout_y2 [expr {$die_bottom + $keepout_height}]
  set keepout_dbu [list [expr {round($keepout_x1 * $dbu)}] [$die yMin] \
                        [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]]

  # Clearance of a box from the keep-out in DBU: positive apart, zero on its
  # edge, negative where the two share some area
  proc keepout_gap {x_min y_min x_max y_max} {
    lassign $::keepout_dbu x1 y1 x2 y2
    return [expr {max($x1 - $x_max, $x_min - $x2, $y1 - $y_max, $y_min - $y2)}]
  }

  # The box of a via spans all of its layers, so a via on the keep-out's
  # corner is measured again by the boxes of each layer.
  proc via_gap {via x y} {
    set gap 1e12
    foreach box [$via getBoxes] {
      set gap [expr {min($gap, [keepout_gap [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]])}]
    }
    return $gap
  }

  # Tally of the shapes of one kind, true for a shape inside
  proc tally_reset {} {
    set ::tally {count 0 inside {} touching 0 closest 1e12}
  }
  proc tally {gap} {
    dict incr ::tally count
    if {$gap > 0} {
      dict set ::tally closest [expr {min([dict get $::tally closest], $gap)}]
    } elseif {$gap == 0} {
      dict incr ::tally touching
    }
    return [expr {$gap < 0}]
  }
  proc tally_result {name kind} {
    if {[dict get $::tally count] == 0} {
      result 0 $name "no $kind"
      return
    }
    set inside [dict get $::tally inside]
    set detail "[llength $inside] of [dict get $::tally count] $kind inside, [dict get $::tally touching] on its edge"
    if {[dict get $::tally closest] < 1e12} {
      append detail [format ", clearance %.3f um" [expr {[dict get $::tally closest] / double($::dbu)}]]
    }
    if {[llength $inside]} {
      append detail ": [lrange $inside 0 4]"
    }
    result [expr {[llength $inside] == 0}] $name $detail
  }

  # Cells: every instance, fill and taps included
  tally_reset
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[tally [keepout_gap [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      dict lappend tally inside [plain_name $inst]
    }
  }
  tally_result keepout_cells instances

  # Signal wires: segments and vias as odb's path iterator builds them from
  # each net's wire, then the patches (DEF RECT) that the iterator leaves out
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  set routed_nets 0
  set patches 0
  set undecoded {}
  tally_reset
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed_nets
    set net_name [string map {\\ ""} [$net getName]]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set gap [keepout_gap [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$gap <= 0 && [$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set gap [via_gap $via {*}[$shape getViaXY]]
        }
        if {[tally $gap]} {
          set layer [expr {[$shape isVia] ? [$via getName] : [[$shape getTechLayer] getName]}]
          dict lappend tally inside [format "%s %s (%.3f %.3f %.3f %.3f)" $net_name $layer \
            [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        }
      }
    }

    # The decoder gives a patch's anchor and layer, but its offsets only
    # through int references, which Tcl can't pass. They are read from the
    # wire's raw codes instead: a RECT code (14) and three operands (11).
    set raw 0
    set length [$wire length]
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code != $odb::dbWireDecoder_RECT} {
        continue
      }
      while {$raw < $length && ([$wire getOpcode $raw] & 0x1f) != 14} {
        incr raw
      }
      set operands [lmap index {1 2 3} {expr {$raw + $index < $length ? [$wire getOpcode [expr {$raw + $index}]] & 0x1f : -1}}]
      if {$operands ne {11 11 11}} {
        lappend undecoded $net_name
        break
      }
      lassign [$decoder getPoint] x y
      lassign [lmap index {0 1 2 3} {$wire getData [expr {$raw + $index}]}] dx1 dy1 dx2 dy2
      incr raw 4
      incr patches
      set edges [list [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                      [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
      if {[tally [keepout_gap {*}$edges]]} {
        dict lappend tally inside [format "%s %s patch (%.3f %.3f %.3f %.3f)" $net_name \
          [[$decoder getLayer] getName] {*}[lmap edge $edges {um $edge}]]
      }
    }
  }
  if {[llength $undecoded]} {
    result 0 keepout_wires "patches not decoded on [llength $undecoded] nets: [lrange $undecoded 0 4]"
  } else {
    tally_result keepout_wires "segments, vias and $patches patches of $routed_nets routed nets"
  }

  # Pin shapes of the ports
  tally_reset
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[tally [keepout_gap [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
          dict lappend tally inside "[$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }
  tally_result keepout_pins "pin shapes"

  # Special wires and vias: the power mesh must stay off the keep-out too
  set special_nets {}
  tally_reset
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      lappend special_nets [$net getName]
      foreach box [$swire getWires] {
        set gap [keepout_gap [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$gap <= 0 && [$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set gap [via_gap $via {*}[$box getViaXY]]
        }
        if {[tally $gap]} {
          dict lappend tally inside "[$net getName] [expr {[$box isVia] ? [$via getName] : [[$box getTechLayer] getName]}]"
        }
      }
    }
  }
  tally_result keepout_special "special shapes of [join [lsort -unique $special_nets] {, }]"

  # Blockages of the floorplan
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box xMin]] <= $keepout_x1 + 0.001 && [um [$box xMax]] >= $keepout_x2 - 0.001 &&
        [um [$box yMin]] <= $die_bottom + 0.001 && [um [$box yMax]] >= $keepout_y2 - 0.001} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
      lappend missing [$layer getName]
    }
  }
  result [expr {[llength $missing] == 0}] keepout_routing \
    "obstructions on [llength [lsort -unique $covered]] layers[expr {[llength $missing] ? ", open: $missing" : ""}]"

  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [um [$box xMin]] <= $keepout_x1 + 0.001 && [um [$box xMax]] >= $keepout_x2 - 0.001 &&
        [um [$box yMax]] >= $keepout_y2 - 0.001} {
      set placement_blocked 1
    }
  }
  result $placement_blocked keepout_placement "placement blockage over the keep-out"

  # Pin sides
  foreach entry $slices {
    set inst [lindex $entry 0]
    regexp $slice_index_regexp [plain_name $inst] -> index
    set box [$inst getBBox]
    set names {}
    foreach bus $fabric_buses {
      set width [dict get $fabric_widths $bus]
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names [string map {[ \\[ ] \\]} "$bus\[[expr {$index * $width + $bit}]\]"]
      }
    }
    check_side fabric_pins_$index $names north [um [$box xMin]] [um [$box xMax]]
  }
  set south_end [expr {$die_bottom + 0.25 * ($die_top - $die_bottom)}]
  switch -- $revision {
    base    { check_side host_link_east $pins_east east $die_bottom $south_end }
    eco     { check_side host_link_south $pins_east south $keepout_x2 $die_right }
    default { result 0 revision "FLOW_REVISION is $revision, expected base or eco" }
  }
  check_side ahb_west $pins_west west $die_bottom $south_end
  check_side hclk_west hclk west
  check_side scan_south $pins_scan south $die_left $keepout_x1
  check_side clock_reset_south $pins_clock south [expr {$keepout_x1 - 20.0}] $keepout_x1

  # Supply straps on M8 and M9
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  set absent {}
  foreach layer $top_supply_layers {
    if {$layer ni $supply_layers} {
      lappend absent $layer
    }
  }
  result [expr {[llength $absent] == 0}] supply_layers \
    "supply wires on $supply_layers[expr {[llength $absent] ? ", none on $absent" : ""}]"

  set top_level $top_top_layer
}

# ============================================================================
# Both levels
# ============================================================================

# Routing layers of the flow's settings and of the pins
set signal_top [lindex [split $signal_layers -] end]
set clock_top  [lindex [split $clock_layers -] end]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_side $bterm] side x y layer
  if {$layer ne "none" && [layer_level $layer] > [layer_level $top_level]} {
    lappend high_pins "[$bterm getName] $layer"
  }
}
result [expr {$signal_top eq $top_level && $clock_top eq $top_level && [llength $high_pins] == 0}] \
  routing_layers "signals $signal_layers, clock $clock_layers, limit $top_level[expr {[llength $high_pins] ? ", pins above: [lrange $high_pins 0 4]" : ""}]"

# SLVT share of the logic cells in the final layout
set logic 0
set slvt 0
set plain_flops {}
set scan_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr logic
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name] && ![string match DFFASRHQN* $name]} {
    lappend plain_flops [plain_name $inst]
  }
}
set share [expr {$logic > 0 ? double($slvt) / $logic : 1.0}]
result [expr {$logic > 0 && $share <= $slvt_limit}] slvt_share \
  [format "%d of %d logic cells (class CORE, no fill, decap, tap or tie cell), %.1f%% (at most %.0f%%)" $slvt $logic [expr {100 * $share}] [expr {100 * $slvt_limit}]]

# Scan: every flop has a scan twin but those with an asynchronous clear
result [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] scan_flops \
  "$scan_flops scan flops, [llength $plain_flops] plain[expr {[llength $plain_flops] ? ": [lrange $plain_flops 0 4]" : ""}]"

# Scan chains: each scan_out port traced back through scan flops, and
# buffers between them, to its scan_in port
source $flow_dir/scan_chains.tcl

# Driver of a net and the input net behind it, or the port that drives it
proc trace_back {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $inst [[$inst findITerm SI] getNet]]
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] == 1} {
      return [list buffer $inst [[lindex $inputs 0] getNet]]
    }
    return [list other $inst]
  }
  return [list none]
}

set chains_expected 0
foreach {clock ports} $scan_chains {
  incr chains_expected [llength $ports]
}
set chained {}
set faults {}
set longest 0
foreach {clock ports} $scan_chains {
  foreach port $ports {
    set bterm [$block findBTerm "scan_out\[$port\]"]
    if {$bterm eq "NULL"} {
      lappend faults "no port scan_out\[$port\]"
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set reached ""
    for {set step 0} {$step < 100000} {incr step} {
      set link [trace_back $net]
      set kind [lindex $link 0]
      if {$kind eq "port"} {
        set reached [lindex $link 1]
        break
      } elseif {$kind eq "flop" || $kind eq "buffer"} {
        if {$kind eq "flop"} {
          lappend flops [lindex $link 1]
        }
        set net [lindex $link 2]
        if {$net eq "NULL"} {
          break
        }
      } else {
        break
      }
    }
    set longest [expr {max($longest, [llength $flops])}]
    if {$reached ne "scan_in\[$port\]"} {
      lappend faults "scan_out\[$port\] reaches [expr {$reached eq "" ? "no scan_in port" : $reached}]"
      continue
    }
    if {[llength $flops] > 2000} {
      lappend faults "chain $port holds [llength $flops] flops"
    }
    if {[string match $sync_first_pattern [plain_name [lindex $flops 0]]]} {
      lappend faults "chain $port ends on [plain_name [lindex $flops 0]]"
    }
    foreach flop $flops {
      if {[clock_root [[$flop findITerm CLK] getNet]] ne $clock} {
        lappend faults "chain $port holds [plain_name $flop] of another clock"
        break
      }
      lappend chained [$flop getName]
    }
  }
}
set unchained [expr {$scan_flops - [llength [lsort -unique $chained]]}]
if {[llength $chained] != [llength [lsort -unique $chained]]} {
  lappend faults "a flop lies on two chains"
}
result [expr {[llength $faults] == 0 && $unchained == 0}] scan_chains \
  "$chains_expected chains, longest $longest flops, $unchained scan flops off the chains[expr {[llength $faults] ? ", [lrange $faults 0 3]" : ""}]"

if {$failures > 0} {
  puts "check_floorplan: $level failed $failures checks"
  exit 1
}
puts "check_floorplan: $level passed"
