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

# ----------------------------------------------------------------------------
# Port chains onto the way
# ----------------------------------------------------------------------------

# The base's buffer chains still run to the old pins on the east edge, so a
# port's signal goes out there and comes back. Each chain cell that lies more
# than way_tolerance outside the box of its port's registers and new pin is
# moved into that box, grown by way_room. Cells within 60 um stay, because
# every move also displaces fill, which counts against the revision's
# disturbed cells, and the detour that they keep costs the egress little.
set way_room      5.0
set way_tolerance 60.0

proc signal_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Buffers and inverters from a port toward its registers, port side first.
# The walk ends at a register, a gate, or a net that other cells share.
proc port_chain {bterm} {
  set net [$bterm getNet]
  set from "NULL"
  set chain {}
  while {[$net getSigType] eq "SIGNAL"} {
    set iterms {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $from} {
        lappend iterms $iterm
      }
    }
    if {[llength $iterms] != 1 || ($from ne "NULL" && [llength [$net getBTerms]] > 0)} {
      break
    }
    set inst [[lindex $iterms 0] getInst]
    set far [far_nets [lindex $iterms 0]]
    if {[[$inst getMaster] isSequential] || [signal_pins $inst] != 2 || [llength $far] != 1} {
      break
    }
    lappend chain $inst
    set net [lindex $far 0]
    set from $inst
  }
  return $chain
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Box of a port's registers and pin, grown by a margin in um
proc way_box {points margin} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set margin [to_dbu $margin]
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin)}] \
               [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# Moves, each as port, cell, target point and way box. A run of cells that
# leave is spread evenly between the cells or ends that stay.
set moves {}
foreach entry $host_link_ports {
  set bterm [lindex $entry 0]
  set registers [port_registers $bterm]
  set chain [port_chain $bterm]
  if {[llength $registers] == 0 || [llength $chain] == 0} {
    continue
  }
  set pin [centre [[lindex [$bterm getBPins] 0] getBBox]]
  set points [lmap inst $registers {centre [$inst getBBox]}]
  set home [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  lappend points $pin
  set room [way_box $points $way_room]
  set reach [way_box $points $way_tolerance]

  set anchors [list $pin]
  foreach inst $chain {
    lappend anchors [expr {[inside [centre [$inst getBBox]] $reach] ? [centre [$inst getBBox]] : ""}]
  }
  lappend anchors $home
  set last 0
  for {set index 1} {$index < [llength $anchors]} {incr index} {
    if {[lindex $anchors $index] eq ""} {
      continue
    }
    lassign [lindex $anchors $last] x1 y1
    lassign [lindex $anchors $index] x2 y2
    set steps [expr {$index - $last}]
    for {set step 1} {$step < $steps} {incr step} {
      set target [list [expr {$x1 + ($x2 - $x1) * $step / $steps}] [expr {$y1 + ($y2 - $y1) * $step / $steps}]]
      lappend moves [list [$bterm getName] [lindex $chain [expr {$last + $step - 1}]] $target $room]
    }
    set last $index
  }
}

# Fill of the host-link block by row, in x order, as x, width and cell
set fill_left [to_dbu [expr {$die_width - $core_margin - $host_region_width}]]
set fill_top 0
foreach move $moves {
  set fill_top [expr {max($fill_top, [lindex $move 3 3] + 2 * [to_dbu $way_room])}]
}
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $fill_left && $y <= $fill_top} {
    dict lappend fill $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y cells} $fill {
  dict set fill $y [lsort -integer -index 0 $cells]
}

# Nearest run of abutting fill in a box that is exactly as wide as a cell,
# as row, first index and count. Fill that has moved already is taken first,
# because it counts as disturbed once however often it moves.
set moved_fill {}
proc fill_run {width box target} {
  lassign $box x1 y1 x2 y2
  lassign $target x y
  set best {}
  dict for {row cells} $::fill {
    if {$row < $y1 || $row > $y2} {
      continue
    }
    set count [llength $cells]
    set first [expr {max(0, [lsearch -sorted -integer -index 0 -bisect $cells $x1])}]
    for {} {$first < $count} {incr first} {
      set start [lindex $cells $first 0]
      if {$start < $x1} {
        continue
      }
      if {$start + $width > $x2} {
        break
      }
      set end $start
      set cost 0
      for {set next $first} {$next < $count && $end - $start < $width} {incr next} {
        lassign [lindex $cells $next] fill_x fill_width inst
        if {$fill_x != $end} {
          break
        }
        set end [expr {$end + $fill_width}]
        if {![dict exists $::moved_fill $inst]} {
          incr cost
        }
      }
      if {$end - $start != $width} {
        continue
      }
      set distance [expr {abs($start + $width / 2 - $x) + abs($row - $y)}]
      if {$best eq "" || $cost < [lindex $best 0] || ($cost == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $cost $distance $row $first [expr {$next - $first}]]
      }
    }
  }
  return [lrange $best 2 end]
}

# The cell takes the place of the run, and the run the cell's, each in the
# orientation of its new row
proc swap_with_fill {inst row first count} {
  set cells [dict get $::fill $row]
  set last [expr {$first + $count - 1}]
  set run [lrange $cells $first $last]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  $inst setOrient [[lindex $run 0 2] getOrient]
  $inst setLocation [lindex $run 0 0] $row
  dict set ::fill $row [lreplace $cells $first $last]

  set placed {}
  foreach entry $run {
    lassign $entry fill_x fill_width filler
    $filler setOrient $orient
    $filler setLocation $x $y
    dict set ::moved_fill $filler 1
    lappend placed [list $x $fill_width $filler]
    incr x $fill_width
  }
  set cells [expr {[dict exists $::fill $y] ? [dict get $::fill $y] : {}}]
  dict set ::fill $y [lsort -integer -index 0 [concat $cells $placed]]
}

# The search starts within 5 um of the target, then 20 um, then the whole box
set moved_cells {}
set log [open $report_dir/eco_chain_moves.txt w]
foreach move $moves {
  lassign $move name inst target room
  lassign $target x y
  lassign $room x1 y1 x2 y2
  set width [[$inst getMaster] getWidth]
  set from [$inst getLocation]
  set run {}
  foreach radius [list [to_dbu 5.0] [to_dbu 20.0] [expr {$x2 - $x1 + $y2 - $y1}]] {
    set window [list [expr {max($x1, $x - $radius)}] [expr {max($y1, $y - $radius)}] \
                     [expr {min($x2, $x + $radius)}] [expr {min($y2, $y + $radius)}]]
    set run [fill_run $width $window $target]
    if {$run ne ""} {
      break
    }
  }

  # A way that runs along a few rows alone can hold no run of fill wide
  # enough, so its box grows by the same margin twice more.
  for {set grow 1} {$run eq "" && $grow <= 2} {incr grow} {
    set margin [expr {$grow * [to_dbu $way_room]}]
    set window [list [expr {$x1 - $margin}] [expr {max(0, $y1 - $margin)}] \
                     [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    set run [fill_run $width $window $target]
  }
  if {$run eq ""} {
    error "eco: no fill as wide as [$inst getName] on the way of $name"
  }
  swap_with_fill $inst {*}$run
  lappend moved_cells $inst
  puts $log [format "%-20s %-24s %-22s %9.3f %8.3f  to %9.3f %8.3f" $name [$inst getName] \
    [[$inst getMaster] getName] [um [lindex $from 0]] [um [lindex $from 1]] {*}[lmap value [$inst getLocation] {um $value}]]
}
close $log
puts "eco: [llength $moved_cells] chain cells moved onto their way, [dict size $moved_fill] fill cells moved"

# The port nets and the nets of the moved cells lose their old wires and
# are routed again
set rerouted {}
foreach entry $host_link_ports {
  dict set rerouted [[lindex $entry 0] getNet] 1
}
foreach inst $moved_cells {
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

# Reports of an earlier run's repair would outlast a run that needs none
file delete $report_dir/eco_congestion_repair.rpt $report_dir/eco_repaired_timing.txt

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
