# ============================================================================
# common.tcl
# Loading and saving of stage databases
# ============================================================================

source [file dirname [info script]]/config/common.tcl
source [file dirname [info script]]/config/$level.tcl

set sdc_file $::env(FLOW_SDC)
set_thread_count $threads

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::block_libs] {
    read_liberty $lib
  }
}

# From the clock tree on, each mode is timed at both corners, so that hold
# is repaired at the fast corner and shift paths are seen in their own mode.
set shift_sdc_file [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? $::env(FLOW_SHIFT_SDC) : ""}]
set modes [expr {$shift_sdc_file ne "" ? {func shift} : {func}}]

proc load_scenes {name} {
  foreach lib [concat $::slow_libs $::block_libs $::fast_libs $::block_libs_fast] {
    read_liberty $lib
  }
  read_db $::build_dir/$name.odb
  read_mode_constraints
  foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty [concat $::slow_libs $::block_libs]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::fast_libs $::block_libs_fast]
  }
  set_mode func
  source $::rc_script
  if {[info exists ::m8_resistance]} {
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
  }
  set_dont_use $::dont_use_cells
  if {$::hook_after_load ne ""} {
    source $::hook_after_load
  }
}

# Sourced again once the tree is built, when the budgets take their
# reference pins from the propagated clock
proc read_mode_constraints {} {
  read_sdc -mode func $::sdc_file
  if {"shift" in $::modes} {
    read_sdc -mode shift $::shift_sdc_file
  }
  set_mode func
}

proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_sdc $::sdc_file
  source $::rc_script
  if {[info exists ::m8_resistance]} {
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
  }
  set_dont_use $::dont_use_cells
  if {$::hook_after_load ne ""} {
    source $::hook_after_load
  }
}

# Repair gives a new buffer the group of its driver, wherever it puts it, and
# legalization then pulls a buffer that lies far out of the region back to
# the region's edge. Every movable cell is given the group of the region
# that it lies in, and none outside all regions. Cells placed inside a
# fence by the placer keep their group.
proc match_regions {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group ne ""} {
      lappend regions $region $group
    }
  }
  set joined 0
  set left 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set home "NULL"
    foreach {region group} $regions {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set home $group
        }
      }
    }
    set current [$inst getGroup]
    if {$current eq $home} {
      continue
    }
    if {$current ne "NULL"} {
      $current removeInst $inst
      incr left
    }
    if {$home ne "NULL"} {
      $home addInst $inst
      incr joined
    }
  }
  puts "match_regions: $left cells left a group, $joined joined the group of their region"
}

# Worst setup and hold slack of every scene, then the worst ends of each
proc report_scenes {file} {
  close [open $file w]
  foreach mode $::modes {
    foreach corner {slow fast} {
      foreach side {max min} {
        set scene ${mode}_$corner
        puts_file $file "$scene $side"
        report_checks -path_delay $side -scenes $scene -format slack_only >> $file
      }
    }
  }
  foreach mode $::modes {
    foreach corner {slow fast} {
      report_checks -path_delay min_max -scenes ${mode}_$corner -format end -group_path_count 10 >> $file
    }
  }
}

# Insertion and skew of every clock at each corner
proc report_clocks {file} {
  close [open $file w]
  foreach corner {slow fast} {
    puts_file $file "func_$corner"
    report_clock_latency -scenes func_$corner -digits 1 >> $file
    report_clock_skew -scenes func_$corner -digits 1 >> $file
  }
}

# Clock arrival at every register, SRAM and block clock pin, midway between
# the early and late arrival, as the budgets count it. Blocks are listed
# one by one, and their registers follow from their own insertion.
proc report_insertion {file} {
  close [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {slow fast} {
      set scene func_$corner
      set groups {registers {} srams {} blocks {}}
      foreach pin [all_registers -clock $clock -clock_pins] {
        sta::with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          continue
        }
        set time [expr {($early + $late) / 2.0}]
        set cell [get_property [$pin instance] ref_name]
        if {$cell eq $::sram_master} {
          dict lappend groups srams $time
        } elseif {[get_property [$pin instance] is_macro]} {
          dict lappend groups blocks [list [get_full_name $pin] $time]
        } else {
          dict lappend groups registers $time
        }
      }
      foreach group {registers srams} {
        set times [dict get $groups $group]
        if {[llength $times] == 0} {
          continue
        }
        set sorted [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts_file $file [format "%-5s %-10s %-9s %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
          $name $scene $group [llength $times] [lindex $sorted 0] $mean [lindex $sorted end] \
          [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
      }
      foreach entry [dict get $groups blocks] {
        lassign $entry pin time
        puts_file $file [format "%-5s %-10s %-26s pin %6.1f ps" $name $scene $pin $time]
      }
    }
  }
  foreach corner {slow fast} {
    puts_file $file "\nfunc_$corner, with the blocks' own insertion"
    report_clock_latency -scenes func_$corner -include_internal_latency -digits 1 >> $file
  }
}

proc puts_file {file line} {
  set channel [open $file a]
  puts $channel $line
  close $channel
}

proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
