# ============================================================================
# flat_timing_1300.tcl
# Written by scripts/derive_1300.py from scripts/flat_timing.tcl, the base's file; do not edit.
# Flat timing of the agent across both levels
# ============================================================================

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set result $::env(FLAT_RESULT)
set label  "$corner $mode"
if {$::env(FLAT_DRY) eq "1"} {
  set label "DRY RUN $label"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rca_top_1300

set slices 8
read_spef $::env(FLAT_TOP_SPEF)
for {set slice 0} {$slice < $slices} {incr slice} {
  read_spef -path u_slice_$slice $::env(FLAT_SLICE_SPEF)
}
report_parasitic_annotation

# A bad input changes the netlist here
if {[info exists ::env(FLAT_DAMAGE)] && $::env(FLAT_DAMAGE) ne ""} {
  source $::env(FLAT_DAMAGE)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's constraints with propagated clocks
set budget $::env(FLAT_BUDGET)
set ::RCA_BUDGET $budget
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The SRAMs' Liberty is typical only, so their arcs carry twice the margin,
# as at the slice. The top's constraints have no SRAM of their own.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Functional port budgets in ps
switch -- $budget {
  base {
    set fabric_in    346.2
    set fabric_ready 346.2
    set egress_out   323.1
  }
  eco {
    set fabric_in    407.7
    set fabric_ready 346.2
    set egress_out   400.0
  }
  default {
    error "budget set $budget, expected base or eco"
  }
}
set fabric_inputs  [get_ports {fab_ntf_valid* fab_ntf_addr* fab_ntf_region* fab_ntf_epoch*
                               fab_cpl_valid* fab_cpl_region* fab_cpl_epoch*}]
set ready_ports    [get_ports {fab_ntf_ready* fab_cpl_ready*}]
set egress_outputs [get_ports {hl_wb_valid* hl_wb_kind* hl_wb_block* hl_wb_mask*
                               hl_wb_region* hl_wb_epoch* hl_wb_tag*}]

# The SDC's eco set is the layout flow's and times the ready outputs at
# 407.7 ps, but a revision keeps them at 346.2 ps. The max delay is stated
# again against the reference register the SDC chose, so that the SDC's
# output delay is changed in place and not joined by a second one. The
# worst ready slack must then rise by exactly the difference.
set ready_restated ""
if {$budget eq "eco" && $mode eq "func"} {
  source /opt/signoff/sdc.tcl
  set before [get_property [lindex [find_timing_paths -path_delay max -to $ready_ports] 0] slack]
  set_output_delay {*}[at_mean_arrival clk] -max $fabric_ready $ready_ports
  set after [get_property [lindex [find_timing_paths -path_delay max -to $ready_ports] 0] slack]
  set ready_restated [expr {$after - $before}]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set lines {}
set misses 0

# One line a figure: name, value in ps, limit and whether it holds. A figure
# that cannot be read is a miss.
proc record {name value relation limit} {
  global lines misses
  if {![string is double -strict $value]} {
    set verdict FAIL
    set value "none"
  } elseif {($relation eq ">=" && $value >= $limit) || ($relation eq "<=" && $value <= $limit)
            || ($relation eq "=" && abs($value - $limit) < 0.05)} {
    set verdict PASS
  } else {
    set verdict FAIL
  }
  if {$verdict eq "FAIL"} {
    incr misses
  }
  if {[string is double -strict $value]} {
    set value [format %.1f $value]
  }
  lappend lines [format "%-40s %10s %2s %7s  %s" $name $value $relation $limit $verdict]
}

proc note {name value} {
  global lines
  lappend lines [format "%-40s %10s" $name $value]
}

# Worst slack and its path ends among the paths that the options select
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
                             [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc check_path {name args} {
  set worst [worst_path {*}$args]
  record $name [lindex $worst 0] >= 0
  if {$worst ne ""} {
    note "  from" [lindex $worst 1]
    note "  to" [lindex $worst 2]
  }
  return [lindex $worst 0]
}

# Whole design
check_path "setup, worst" -path_delay max
check_path "hold, worst" -path_delay min

# Five worst endpoints each way, for the run records
sta::redirect_file_begin [file rootname $result].paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout}
sta::redirect_file_end

# Registers by level
set top_clock_pins   {}
set top_data_pins    {}
set slice_clock_pins {}
set slice_data_pins  {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match u_slice_* [get_full_name $pin]]} {
    lappend slice_clock_pins $pin
  } else {
    lappend top_clock_pins $pin
  }
}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[string match u_slice_* [get_full_name $pin]]} {
    lappend slice_data_pins $pin
  } else {
    lappend top_data_pins $pin
  }
}
note "registers and SRAMs, top" [llength $top_clock_pins]
note "registers and SRAMs, slices" [llength $slice_clock_pins]

# Hold between the levels
check_path "hold, top to slices" -path_delay min -from $top_clock_pins -to $slice_data_pins
check_path "hold, slices to top" -path_delay min -from $slice_clock_pins -to $top_data_pins

# Fabric ports and egress. Both sets hold the ready outputs to 346.2 ps. The
# layout flow's 407.7 ps moves the required time by the difference, so its
# slack is derived.
if {$mode eq "func"} {
  check_path "setup, fabric inputs at $fabric_in ps" -path_delay max -from $fabric_inputs
  if {$budget eq "eco"} {
    record "fabric ready restated, slack change" $ready_restated = [expr {407.7 - $fabric_ready}]
  }
  set ready_slack [check_path "setup, fabric ready at $fabric_ready ps" -path_delay max -to $ready_ports]
  if {[string is double -strict $ready_slack]} {
    note "setup, fabric ready at 407.7 ps" [format %.1f [expr {$ready_slack - (407.7 - $fabric_ready)}]]
  }
  check_path "setup, egress at $egress_out ps" -path_delay max -to $egress_outputs
}

# Clock arrival at every register and SRAM clock pin, late and derated
foreach clock {clk hclk} {
  set latest   ""
  set earliest ""
  set unread   0
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      incr unread
      continue
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
  }
  if {$unread > 0 || $latest eq ""} {
    record "$clock arrival, unread pins" $unread <= 0
    continue
  }
  record "$clock insertion delay, latest" [lindex $latest 0] <= 650
  note "  at" [lindex $latest 1]
  note "$clock insertion delay, earliest" [format %.1f [lindex $earliest 0]]
  note "  at" [lindex $earliest 1]
  record "$clock skew" [expr {[lindex $latest 0] - [lindex $earliest 0]}] <= 120
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set verdict [expr {$misses == 0 ? "PASS" : "FAIL"}]
set handle [open $result w]
foreach line $lines {
  puts "flat-timing $label: $line"
  puts $handle $line
}
puts $handle "result $verdict $misses"
close $handle
puts "flat-timing $label: $verdict, $misses misses"
