# ============================================================================
# scan_netlist.tcl
# Netlist and scan chain table of one stitched level
# ============================================================================

set level      $::env(SCAN_LEVEL)
set layout     $::env(SCAN_LAYOUT)
set out_dir    $::env(SCAN_OUT)
set chain_file $::env(SCAN_REPORT)
set platform   $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "rca_top"} {
  read_lef $::env(SCAN_SLICE_LEF)
}
read_def $layout
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# Slice chains as the top sees them: {length inversions} by slice chain
set slice_chains {}
if {$level eq "rca_top"} {
  set table [open $::env(SCAN_SLICE_TABLE)]
  foreach line [split [read $table] \n] {
    if {[llength $line] == 4 && [lindex $line 3] eq "ok"} {
      dict set slice_chains [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $table
}

# Next chain stage from a net, through buffers and inverters, the clock
# inverters that repair puts on scan paths among them. Returns
# {kind object inversions}, where kind is flop, slice or port, or an error
# text when no stage or more than one is found.
proc next_stage {net} {
  set found {}
  set frontier [list $net 0]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach {current inversions} $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        } elseif {$master eq "rca_slice" && [string match scan_in* $pin]} {
          lappend found [list slice $iterm $inversions]
        } elseif {[regexp {^(BUF|INV|CKINVDC)x} $master -> kind]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output [expr {$inversions + ($kind ne "BUF")}]
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] == 0} {
    return "no scan input or scan_out port is reached"
  }
  if {[llength $found] > 1} {
    return "the net reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Follows one chain from its scan_in port. Returns {length inversions status}.
proc trace_chain {port} {
  global block slice_chains
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      return [list $length $inversions "open after $length flops"]
    }
    set stage [next_stage $net]
    if {[llength $stage] != 3} {
      return [list $length $inversions "$stage, after $length flops"]
    }
    lassign $stage kind object stage_inversions
    incr inversions $stage_inversions
    switch $kind {
      port {
        set end [$object getName]
        if {$end ne "scan_out\[$port\]"} {
          return [list $length $inversions "ends at $end"]
        }
        return [list $length $inversions ok]
      }
      flop {
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      slice {
        regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> slice_chain
        if {![dict exists $slice_chains $slice_chain]} {
          return [list $length $inversions "slice chain $slice_chain has no good trace"]
        }
        lassign [dict get $slice_chains $slice_chain] slice_length slice_inversions
        incr length $slice_length
        incr inversions $slice_inversions
        set net [[[$object getInst] findITerm "scan_out\[$slice_chain\]"] getNet]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# A bad input damages the layout here
if {[info exists ::env(SCAN_DAMAGE)] && $::env(SCAN_DAMAGE) ne ""} {
  source $::env(SCAN_DAMAGE)
}

file mkdir $out_dir
write_verilog $out_dir/$level.v

# ----------------------------------------------------------------------------
# Table against the stitching report
# ----------------------------------------------------------------------------

# Lengths by chain from the report of the level, the top's slice chains
# from the slice's report
set expected {}
foreach report [list $chain_file {*}[expr {$level eq "rca_top" ? $::env(SCAN_SLICE_REPORT) : ""}]] {
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 3} {
      lassign $line clock chain length
      if {$report eq $chain_file} {
        dict set expected $chain $length
      } else {
        for {set slice 0} {$slice < 8} {incr slice} {
          dict set expected [expr {8 * $slice + $chain}] $length
        }
      }
    }
  }
  close $handle
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> port]} {
    lappend ports $port
  }
}

set broken 0
set table [open $out_dir/$level.chains w]
foreach port [lsort -integer $ports] {
  lassign [trace_chain $port] length inversions status
  if {$status eq "ok" && (![dict exists $expected $port] || [dict get $expected $port] != $length)} {
    set status "traced $length flops, the stitching report gives [expr {[dict exists $expected $port] ? [dict get $expected $port] : "none"}]"
  }
  if {$status ne "ok"} {
    incr broken
    puts "scan_netlist: $level chain $port: $status"
    # The simulation still runs such a chain, at its reported length
    if {[dict exists $expected $port]} {
      set length [dict get $expected $port]
      set inversions $length
    }
  }
  puts $table [list $port $length [expr {$inversions % 2}] [expr {$status eq "ok" ? "ok" : "broken"}]]
}
close $table
puts "scan_netlist: $level [llength $ports] chains, $broken with a broken trace"
