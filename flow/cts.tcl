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
