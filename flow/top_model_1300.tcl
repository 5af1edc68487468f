# ============================================================================
# top_model_1300.tcl
# Written by scripts/derive_1300.py from flow/top_model.tcl, the base's file; do not edit.
# Top timing model for one corner
# ============================================================================

source [file dirname [info script]]/config/common.tcl

set corner   $::env(MODEL_CORNER)
set slice    $::env(MODEL_SLICE)
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Flat design of this corner alone
# ----------------------------------------------------------------------------

# The model is written from both levels' netlists and parasitics, so its
# arcs hold the slices' own paths and not their models' interpolation.
set corner_code [dict get {slow SS typical TT fast FF} $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner_code}_] $lib]
}
read_verilog $slice.v
read_verilog $build_dir/7_final.v
link_design rca_top_1300

read_spef $build_dir/7_final_$corner.spef
foreach index {0 1 2 3 4 5 6 7} {
  read_spef -path u_slice_$index ${slice}_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driving cells go, as for the slice's views. The bound and the hold
# exception on rst_n go too: they are the chip's to set at its own port, and
# the model must keep the recovery and removal arcs that they would hide.
set model_sdc $view_dir/rca_top_1300_model_$corner.sdc
set source [open $::env(FLOW_SDC) r]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    continue
  }
  if {[regexp {^\s*set_(max_delay|false_path)\M.*-from \[get_ports rst_n\]} $line]} {
    continue
  }
  puts $target $line
}
close $source
close $target

set ::RCA_BUDGET $::env(MODEL_BUDGET)
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
read_sdc $model_sdc

# The SRAMs have a typical view alone, so they carry twice the margin, as
# in the flat timing.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_master]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$sram_master]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The model writer gives a recovery check the setup role and a removal check
# the hold role. Inputs that reach only asynchronous pins are found here, so
# that their arcs can be named for what they are. Inputs without a port
# delay, rst_n among them, are timed from the default clock here.
set ::sta_input_port_default_clock 1
set async_inputs {}
foreach port [get_ports -filter "direction == input"] {
  set roles {}
  foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend roles [$end check_role]
  }
  set roles [lsort -unique $roles]
  set async [lsearch -all -inline -regexp $roles {^(recovery|removal)$}]
  if {[llength $async] == 0} {
    continue
  }
  if {[llength $async] != [llength $roles]} {
    error "[get_full_name $port] reaches both data and asynchronous pins ($roles), which one arc can't tell apart"
  }
  lappend async_inputs [get_full_name $port]
}
set ::sta_input_port_default_clock 0
puts "top_model: asynchronous inputs: $async_inputs"

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set model $view_dir/rca_top_1300_$corner.lib
write_timing_model -library_name rca_top_1300_$corner -cell_name rca_top_1300 $model.raw

# Recovery and removal arcs of the asynchronous inputs
set handle [open $model.raw r]
set text [read $handle]
close $handle
foreach name $async_inputs {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    error "the model has no pin $name"
  }
  set depth 0
  for {set end $start} {$end < [string length $text]} {incr end} {
    set character [string index $text $end]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  set group [string range $text $start $end]
  set renamed [string map {"timing_type : setup_rising;" "timing_type : recovery_rising;"
                           "timing_type : hold_rising;"  "timing_type : removal_rising;"} $group]
  if {$renamed eq $group} {
    error "the model's pin $name has no check arc"
  }
  set text [string replace $text $start $end $renamed]
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
file delete $model.raw
puts "top_model: wrote $model"
