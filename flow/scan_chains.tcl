# ============================================================================
# scan_chains.tcl
# Scan chain stitching by location
# ============================================================================

# Port that drives a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $name in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Serpentine position over bands of the given height
proc serpentine_key {x y band} {
  set row [expr {int($y / ($band * 1000.0))}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# Scan flops of one clock, in a serpentine over bands of the given height.
# The flops behind one clock gate follow each other, taken at the place of
# their mean: a chain that ran between the tree behind a gate and another
# branch would need a hold buffer at almost every step.
proc ordered_flops {clock band} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[clock_root $net] ne $clock} {
      continue
    }
    set key [expr {[llength [$net getBTerms]] > 0 ? [$inst getName] : [$net getName]}]
    dict lappend groups $key $inst
  }

  set entries {}
  dict for {key flops} $groups {
    set members {}
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend members [list $flop {*}[serpentine_key $x $y $band]]
    }
    set count [llength $flops]
    set place [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band]
    set inner {}
    foreach member [lsort -integer -index 1 [lsort -real -index 2 $members]] {
      lappend inner [lindex $member 0]
    }
    lappend entries [list $inner {*}$place]
  }

  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 $entries]] {
    lappend ordered {*}[lindex $entry 0]
  }
  return $ordered
}

# Replaces the net of an output port, and removes the tie and buffers that
# drove the old net if nothing else reads them
proc move_output {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set readers 0
    set driver "NULL"
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers > 0 || $driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

# Cuts the flops into one chain a pair of ports, in order. SDFH has only QN,
# so each chain inverts at every stage. A chain that would end on the first
# stage of a synchronizer ends one flop earlier.
proc stitch_chains {flops chains sync_pattern} {
  set block [ord::get_db_block]
  set count [llength $chains]
  set total [llength $flops]
  set start 0
  set lengths {}
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * $total / $count}]
    set chain [lrange $flops $start [expr {$end - 1}]]
    set last [lindex $chain end]
    if {[string match $sync_pattern [string map {\\ ""} [$last getName]]] && [llength $chain] > 1} {
      set chain [linsert [lrange $chain 0 end-1] end-1 $last]
    }
    set start $end

    set port [lindex $chains $index]
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach flop $chain {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
    }
    move_output [$block findBTerm "scan_out\[$port\]"] $previous
    lappend lengths [llength $chain]
  }
  return $lengths
}
