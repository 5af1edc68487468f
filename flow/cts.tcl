# ============================================================================
# cts.tcl
# Clock trees, timing repair at both corners
# ============================================================================

source [file dirname [info script]]/common.tcl
load_scenes 4_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Fences are lifted once the cells are placed. Clock and repair buffers join
# no fence, and the tree builder keeps them out of every fenced area, which
# at the top leaves them only the rows north of the slices.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Clock wires are priced as M5, where the trunks run
set_wire_rc -clock -layer $clock_rc_layer

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers that they talk to. Their clock pins are taken off
# here and hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# At the top the slices' timing views carry their own insertion, and the
# tree builder balances the top's registers against the slices' registers
# through it, not against their clock pins.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_options

# Net at the head of the buffer chain that drives an instance's input
proc tree_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match $::clock_buffer_prefix* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Leaf buffers that drive registers, under the given root net
proc leaf_drivers {root} {
  set drivers {}
  foreach inst [$::block getInsts] {
    if {![string match $::clock_buffer_prefix* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set registers 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && [tree_root $inst] eq $root} {
      lappend drivers $inst $net
    }
  }
  return $drivers
}

# Each SRAM gets a buffer of its own beside the nearest leaf of the tree that
# it was on, fed from that leaf's input. The SRAM's 25 fF on a leaf of
# twenty registers would slow their edges, and a buffer at the same level
# keeps the SRAM in step with them.
set sram_index 0
foreach {iterm root} $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance 1e12
  foreach {driver net} [leaf_drivers $root] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  set feed [[$best findITerm A] getNet]
  $iterm connect $feed
  set sram_pin [get_pins [[$iterm getInst] getName]/clk]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $sram_pin \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
    -buffer_name ${clock_buffer_prefix}_sram_$sram_index -net_name clknet_sram_$sram_index
  puts [format "cts: %s clock from %s, beside %s" \
    [[$iterm getInst] getName] [$feed getName] [$best getName]]
  incr sram_index
}

# ----------------------------------------------------------------------------
# Budgets against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------

# A few registers far from the rest, such as the top's fabric event flops in
# the north strip, can end on a branch well ahead of the tree's mean, while
# sign-off holds every port register to 5% of the period around the mean.
# Where the level sets a lead, a leaf whose registers are earlier than the
# mean by more than that gets a buffer ahead of them. The arrivals are read
# on a trial global route, because the wires that cross the slices run on
# M7, far faster than the M5 that the tree builder prices them at.
proc clock_arrival {pin clock scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

if {[info exists clock_leaf_lead]} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set delay_index 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set leaves [dict create]
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [$pin instance]
      if {[get_property $inst is_macro] || [get_property $inst ref_name] eq $sram_master} {
        continue
      }
      set time [clock_arrival $pin $name func_slow]
      if {$time eq ""} {
        continue
      }
      lappend times $time
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $pin $time]
    }
    if {[llength $times] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {net entries} $leaves {
      set leaf_times [lmap entry $entries {lindex $entry 1}]
      set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}]
      if {$leaf_mean >= $mean - $clock_leaf_lead} {
        continue
      }
      insert_buffer -buffer_cell $clock_leaf_delay -load_pins [lmap entry $entries {lindex $entry 0}] \
        -buffer_name ${clock_buffer_prefix}_delay_$delay_index -net_name clknet_delay_$delay_index
      puts [format "cts: %d %s registers on %s delayed, %.1f ps ahead of the mean of %.1f ps" \
        [llength $entries] $name $net [expr {$mean - $leaf_mean}] $mean]
      incr delay_index
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Registers that the level names get a buffer ahead of their clock pins,
# one for each leaf that they are on
if {[info exists clock_delay_patterns]} {
  set leaves [dict create]
  foreach pattern $clock_delay_patterns {
    foreach inst [get_cells -quiet $pattern] {
      set pin [get_pins -quiet -of_objects $inst -filter "direction == input && is_clock"]
      if {$pin ne ""} {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }
  set delay_index 0
  dict for {net pins} $leaves {
    insert_buffer -buffer_cell $clock_leaf_delay -load_pins $pins \
      -buffer_name ${clock_buffer_prefix}_named_$delay_index -net_name clknet_named_$delay_index
    puts [format "cts: %d registers on %s delayed by name" [llength $pins] $net]
    incr delay_index
  }
  detailed_placement
  estimate_parasitics -placement
}

report_scenes $report_dir/cts_before_repair.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $report_dir/cts_tree.txt
report_scenes $report_dir/cts_timing.txt
report_clocks $report_dir/cts_clocks.txt
report_design_area > $report_dir/cts_area.txt

save_stage 5_cts
