# ============================================================================
# rca_top_eco.tcl
# Host-link pin revision on the routed top
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl
set ::clock_tree_built 1

# The base's final database is read from its own folder, and everything that
# this script writes goes to the revision's.
set eco_dir  $build_dir
set base_dir $::env(ECO_BASE)
set build_dir $base_dir
load_scenes 7_final
set build_dir $eco_dir

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [ord::get_db_tech]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Base timing at the revision's budgets
# ----------------------------------------------------------------------------

read_spef $base_dir/7_final_slow.spef
report_scenes $report_dir/eco_base_timing.txt

# ----------------------------------------------------------------------------
# Host-link ports and their registers
# ----------------------------------------------------------------------------

# Nets on the far side of a cell from one of its pins
proc far_nets {iterm} {
  set nets {}
  foreach other [[$iterm getInst] getITerms] {
    set net [$other getNet]
    if {$other eq $iterm || $net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} {
      lappend nets $net
    }
  }
  return $nets
}

# Registers nearest to a port, found through buffers and logic, forward
# from an input and backward from an output. The cells passed on the way
# join the port cones, the only cells that timing repair may change.
set port_cones {}
proc port_registers {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set frontier [list [$bterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 30 && [llength $frontier] > 0} {incr depth} {
    set next {}
    set found {}
    foreach net $frontier {
      if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {$forward == [$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend found $inst
        } elseif {![$master isBlock]} {
          dict set ::port_cones $inst 1
          lappend next {*}[far_nets $iterm]
        }
      }
    }
    if {[llength $found] > 0} {
      return $found
    }
    set frontier $next
  }
  return {}
}

# A port without a register (a tied output) is ordered by the cell on its net
proc port_key {bterm} {
  set cells [port_registers $bterm]
  if {[llength $cells] == 0} {
    set cells [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  }
  if {[llength $cells] == 0} {
    error "eco: [$bterm getName] reaches no cell"
  }
  set total 0.0
  foreach inst $cells {
    set total [expr {$total + [um [lindex [$inst getLocation] 0]]}]
  }
  return [expr {$total / [llength $cells]}]
}

set host_link_ports {}
foreach bterm [$block getBTerms] {
  foreach pattern $pins_east {
    if {[string match $pattern [$bterm getName]]} {
      lappend host_link_ports [list $bterm [port_key $bterm] [$bterm getName]]
      break
    }
  }
}
set host_link_ports [lsort -real -index 1 [lsort -dictionary -index 2 $host_link_ports]]
set count [llength $host_link_ports]
if {$count == 0} {
  error "eco: no port fits $pins_east"
}

# ----------------------------------------------------------------------------
# Pin slots on the south edge
# ----------------------------------------------------------------------------

# The pins are spread evenly, in the order of their registers, over the
# registers' own x range within the host-link block, east of the keep-out.
# They alternate between the two vertical pin layers, and no slot lies under
# a supply strap of its layer, which would close the pin's way north.
set die        [$block getDieArea]
set die_width  [um [$die xMax]]
set keepout_x2 [expr {$die_width / 2.0 + $keepout_width / 2.0}]
set span_left  [expr {max([lindex $host_link_ports 0 1], $die_width - $core_margin - $host_region_width)}]
set span_right [expr {min([lindex $host_link_ports end 1], $die_width - $core_margin)}]
if {$span_left <= $keepout_x2} {
  error "eco: the pin span starts at $span_left um, inside the keep-out"
}

set strap_clearance 0.3
set slots {}
foreach layer_name $pin_layer_vertical {
  set layer [$tech findLayer $layer_name]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [um [$box yMin]] < 5.0} {
          lappend straps [list [expr {[um [$box xMin]] - $strap_clearance}] [expr {[um [$box xMax]] + $strap_clearance}]]
        }
      }
    }
  }
  set free {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    set x [um $x]
    if {$x < $span_left || $x > $span_right} {
      continue
    }
    set blocked 0
    foreach strap $straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $x
    }
  }
  dict set slots $layer_name $free
}

# Nearest free slot of a layer to x, taken out of the list
proc take_slot {layer x} {
  set free [dict get $::slots $layer]
  set best -1
  set distance 1e9
  set index 0
  foreach slot $free {
    if {abs($slot - $x) < $distance} {
      set distance [expr {abs($slot - $x)}]
      set best $index
    }
    incr index
  }
  if {$best < 0} {
    error "eco: no free $layer slot near $x um"
  }
  set slot [lindex $free $best]
  dict set ::slots $layer [lreplace $free $best $best]
  return $slot
}

# ----------------------------------------------------------------------------
# Pin move
# ----------------------------------------------------------------------------

# The base's database still holds congestion markers of the last repair
# round's routes (edges at their adjusted capacity with tracks left), which
# the router would write again into this route's report. They are dropped so
# that the report holds this route's alone.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete $report_dir/eco_congestion.rpt

global_route -start_incremental

set pitch [expr {($span_right - $span_left) / $count}]
set order [open $report_dir/eco_pins.txt w]
set index 0
foreach entry $host_link_ports {
  lassign $entry bterm key name
  set layer [lindex $pin_layer_vertical [expr {$index % [llength $pin_layer_vertical]}]]
  set x [take_slot $layer [expr {$span_left + ($index + 0.5) * $pitch}]]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  puts $order [format "%-20s %-3s %9.3f  register %8.3f" $name $layer $x $key]
  incr index
}
close $order
puts "eco: $count host-link pins on the south edge, $span_left to $span_right um"

# The port nets lose their old wires and are routed again
foreach entry $host_link_ports {
  set wire [[[lindex $entry 0] getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt -verbose
if {[file exists $report_dir/eco_congestion.rpt] && [file size $report_dir/eco_congestion.rpt] > 0} {
  error "eco: global routing overflows, see $report_dir/eco_congestion.rpt"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

# Any router violation stops the revision, with the layout kept beside it
proc check_violations {file} {
  set violations 0
  if {[file exists $file]} {
    set report [open $file r]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  puts "eco: $violations router violations"
  if {$violations > 0} {
    save_stage 6_route_violations
    error "eco: $violations router violations, see $file"
  }
}

check_violations $report_dir/eco_drc.rpt

# ----------------------------------------------------------------------------
# Timing on the new wires
# ----------------------------------------------------------------------------

# Extraction leaves the database as it is here, so the session goes on from
# the extracted wires.
proc extract_wires {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules -for_timing
}

# Ends under zero slack in any scene
proc misses {side} {
  set count 0
  foreach mode $::modes {
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay $side -scenes ${mode}_$corner -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_property $path slack] < 0} {
          incr count
        }
      }
    }
  }
  return $count
}

extract_wires
report_scenes $report_dir/eco_route_timing.txt
set setup_misses [misses max]
set hold_misses  [misses min]
puts "eco: $setup_misses setup and $hold_misses hold misses after the pin move"

# ----------------------------------------------------------------------------
# Repair of the port paths
# ----------------------------------------------------------------------------

# Sign-off extracts the wires afresh, so repair aims a few ps past zero
set setup_margin 5.0

# Only the cells on short paths between a host-link port and its registers
# may change. Every other cell, the clock tree and the registers among them,
# is left as it is, and no existing cell is moved.
proc short_path_cells {} {
  set cells {}
  foreach {side limit} [list max $::setup_margin min 0.0] {
    foreach mode $::modes {
      foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay $side -scenes ${mode}_$corner -slack_max $limit \
                        -group_path_count 100000 -endpoint_path_count 1] {
          if {[get_property $path slack] >= $limit} {
            continue
          }
          foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne ""} {
              dict set cells [get_full_name $cell] 1
            }
          }
        }
      }
    }
  }
  return [dict keys $cells]
}

set changed {}
if {$setup_misses + $hold_misses > 0} {
  set free {}
  foreach name [short_path_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict exists $port_cones $inst]} {
      dict set free $inst 1
    }
  }
  set masters {}
  set fixed {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP} && ![dict exists $free $inst]} {
      lappend fixed [$inst getName]
    }
  }
  set_dont_touch [get_cells $fixed]
  puts "eco: [dict size $free] cells on short port paths may change"

  # Fillers beside those cells make room for larger sizes and buffers. Every
  # other filler stays, so that the fill differs from the base's only here.
  set room [to_dbu 2.0]
  set boxes {}
  foreach inst [dict keys $free] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $room}] [expr {[$box yMin] + 1}] \
                        [expr {[$box xMax] + $room}] [expr {[$box yMax] - 1}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set near [$inst getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$near xMax] > $x1 && [$near xMin] < $x2 && [$near yMax] > $y1 && [$near yMin] < $y2} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "eco: $removed fillers removed"

  global_route -start_incremental
  if {$setup_misses > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -skip_gate_cloning -skip_pin_swap
  }
  if {$hold_misses > 0} {
    repair_timing -hold -skip_cell_moves
  }
  unset_dont_touch [get_cells $fixed]

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "eco: repair added or resized [llength $changed] cells"

  # New and resized cells are legalized with every other cell locked
  set moving {}
  foreach inst $changed {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted $net 1
      }
    }
  }
  foreach net [dict keys $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_repair.rpt -verbose
  if {[file exists $report_dir/eco_congestion_repair.rpt] && [file size $report_dir/eco_congestion_repair.rpt] > 0} {
    error "eco: global routing overflows after repair, see $report_dir/eco_congestion_repair.rpt"
  }
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  check_violations $report_dir/eco_drc.rpt

  extract_wires
  report_scenes $report_dir/eco_repaired_timing.txt
  set setup_misses [misses max]
  set hold_misses  [misses min]
  puts "eco: $setup_misses setup and $hold_misses hold misses after repair"
  if {$setup_misses + $hold_misses > 0} {
    save_stage 6_route_misses
    error "eco: timing misses remain after repair, see $report_dir/eco_repaired_timing.txt"
  }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose

save_stage 6_route
