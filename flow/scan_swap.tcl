# ============================================================================
# scan_swap.tcl
# Replace every plain flop by its mux-D scan twin
# ============================================================================

source [file dirname [info script]]/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH has only QN, like DFFHQN, so the swap keeps the stored polarity. The
# terminals differ, so each flop is rebuilt under its own name. The scan
# input shares the D net until the chains are stitched after the first
# global placement, so no input is left open and SI is timed as D. Flops with an
# asynchronous clear (the reset synchronizer) have no scan twin and stay.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_\w+)$} $name -> drive suffix]} {
    if {[string match DFF* $name] || [string match SDF* $name]} {
      lappend kept "[$inst getName] $name"
    }
    continue
  }
  set twin [$db findMaster SDFH$drive$suffix]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set group    [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets D]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}

puts "scan_swap: $swapped flops swapped, [llength $kept] left unscanned"
foreach line $kept {
  puts "scan_swap: unscanned $line"
}

set report [open $report_dir/scan_swap.txt w]
puts $report "swapped $swapped"
foreach line $kept {
  puts $report "unscanned $line"
}
close $report

save_stage 2_scan
