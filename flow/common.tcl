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

proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
