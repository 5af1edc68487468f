# ============================================================================
# check_floorplan.tcl
# Placed design and flow settings against the floorplan targets
# ============================================================================
#
# Run as: openroad -no_init -exit scripts/check_floorplan.tcl
# with FLOW_LEVEL, FLOW_DEF and the settings that the Makefile passes.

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
if {$level eq "rca_top"} {
  read_lef $slice_lef
}
read_def $::env(FLOW_DEF)

# The ECO revision moves the host-link pins to the south edge
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "base"}]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

set die [$block getDieArea]
set die_left   [um [$die xMin]]
set die_bottom [um [$die yMin]]
set die_right  [um [$die xMax]]
set die_top    [um [$die yMax]]

# Core from the rows
set rows [$block getRows]
if {[llength $rows] == 0} {
  result 0 rows "the design has no rows"
  exit 1
}
set core_left   1e9
set core_bottom 1e9
set core_right  -1e9
set core_top    -1e9
foreach row $rows {
  set box [$row getBBox]
  set core_left   [expr {min($core_left, [um [$box xMin]])}]
  set core_bottom [expr {min($core_bottom, [um [$box yMin]])}]
  set core_right  [expr {max($core_right, [um [$box xMax]])}]
  set core_top    [expr {max($core_top, [um [$box yMax]])}]
}

# Instances by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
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

if {$level eq "rca_slice"} {

  # Utilization: cells, taps and macros over the core
  set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  result [expr {abs($utilization - $target_utilization) <= $utilization_margin}] utilization \
    [format "%.1f%% (target %.0f%% within %.1f points)" [expr {100 * $utilization}] \
      [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]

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

if {$level eq "rca_top"} {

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
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $keepout_x1 + 0.001 && [um [$box xMin]] < $keepout_x2 - 0.001 &&
        [um [$box yMin]] < $keepout_y2 - 0.001} {
      lappend inside [plain_name $inst]
    }
  }
  result [expr {[llength $inside] == 0}] keepout_cells \
    "[llength $inside] instances inside[expr {[llength $inside] ? ": [lrange $inside 0 4]" : ""}]"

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
    "[llength [lsort -unique $covered]] layers blocked[expr {[llength $missing] ? ", open: $missing" : ""}]"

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

# SLVT share of the logic cells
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
  [format "%d of %d cells, %.1f%% (at most %.0f%%)" $slvt $logic [expr {100 * $share}] [expr {100 * $slvt_limit}]]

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
