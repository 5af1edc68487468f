# ============================================================================
# check_model_1300.tcl
# Written by scripts/derive_1300.py from scripts/check_model.tcl, the base's file; do not edit.
# Port timing of the flat block or its model
# ============================================================================

set side   $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/config/common.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set corner_code [dict get {slow SS typical TT fast FF} $corner]
if {$side eq "flat"} {
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner_code}_] $lib]
  }
  read_verilog $::env(CHECK_SLICE).v
  read_verilog $::env(CHECK_TOP).v
  link_design rca_top_1300
  read_spef $::env(CHECK_TOP)_$corner.spef
  foreach slice {0 1 2 3 4 5 6 7} {
    read_spef -path u_slice_$slice $::env(CHECK_SLICE)_$corner.spef
  }
} elseif {$side eq "model"} {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design rca_top_wrapper
} else {
  error "CHECK_SIDE is $side, expected flat or model"
}

# Recovery and removal at rst_n are part of the comparison
set ::sta_recovery_removal_checks_enabled 1

read_sdc [file dirname [info script]]/check_model_1300.sdc
set lines {}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# The insertion at the registers and SRAMs is taken before the derates, as
# the model's clock tree arcs give it.
if {$side eq "flat"} {
  foreach clock [all_clocks] {
    set latest   ""
    set earliest ""
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
    lappend lines [format "insertion %s max %.3f" [get_name $clock] $latest]
    lappend lines [format "insertion %s min %.3f" [get_name $clock] $earliest]
  }
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# The derates of the top's constraints apply on both sides. The model's
# checks hold them already, and its delay arcs take them as any cell's do at
# the chip. The SRAMs have a typical view alone, so they carry twice the
# margin, as in the flat timing.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
if {$side eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_master]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$sram_master]
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Clock name of a path end's capture, with the edge where it is not rising
proc capture_clock {end} {
  set name [get_name [get_property $end endpoint_clock]]
  if {[[$end target_clk_edge] transition] ne "^"} {
    append name /fall
  }
  return $name
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Inputs: worst slack of each check that the port reaches, by clock
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    lappend lines "port $name clock"
    continue
  }
  lappend lines "port $name input"
  set worst [dict create]
  foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set key "[capture_clock $end] [string map {" " _} [$end check_role]]"
    set slack [$end slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  foreach key [lsort [dict keys $worst]] {
    lappend lines "check $name $key [ps [dict get $worst $key]]"
  }
}

# Outputs: earliest and latest arrival from each clock edge, rise and fall
# taken together
set arrival_pattern {^\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)$}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  lappend lines "port $name output"
  sta::with_output_to_variable text {report_arrival -digits 3 $port}
  foreach row [split [string trim $text] \n] {
    if {$row eq ""} {
      continue
    }
    if {![regexp $arrival_pattern $row -> clock edge rise_early rise_late fall_early fall_late]} {
      error "report_arrival of $name: unread line '$row'"
    }
    if {$edge eq "v"} {
      append clock /fall
    }
    lappend lines [format "arrival %s %s max %.3f" $name $clock [expr {max($rise_late, $fall_late)}]]
    lappend lines [format "arrival %s %s min %.3f" $name $clock [expr {min($rise_early, $fall_early)}]]
  }
}

lappend lines "end"
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts "check-model $side $corner: [llength $lines] lines in $report"
