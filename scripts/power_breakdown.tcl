# ============================================================================
# power_breakdown.tcl
# Power of every instance under the workload's activity
# ============================================================================
#
# Run as: sta -no_init -no_splash -exit scripts/power_breakdown.tcl
# with the POWER_ settings that scripts/power_breakdown.py passes. Each
# result goes to a file in POWER_OUT, and the last line of summary.txt is
# "end" only when every step has run.

set out_dir  $::env(POWER_OUT)
set summary  $out_dir/summary.txt
set floor    $::env(POWER_ACTIVITY_FLOOR)
set macros   $::env(POWER_MACROS)
close [open $summary w]

proc result {args} {
  set channel [open $::summary a]
  puts $channel [join $args "\t"]
  close $channel
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)

# Drivers without parasitics, and of those the ones whose net has a load:
# an output left open by its cell needs none.
report_parasitic_annotation -report_unannotated > $out_dir/parasitics.txt
set channel [open $out_dir/parasitics.txt]
set report [read $channel]
close $channel
regexp {Found (\d+) unannotated drivers} $report -> unannotated
regexp {Found (\d+) partially unannotated drivers} $report -> partial
set loaded 0
foreach line [split $report "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loaded
  }
}
result parasitics $unannotated $partial $loaded

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's variables as sign-off sets them, and propagated clocks, as the
# layout has its tree
foreach {name value} $::env(POWER_SDC_VARS) {
  set ::$name $value
}
set ::clock_tree_built 1
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The file sets its figures into ::so::activity and then applies them to the
# pins and ports that it finds. A pin counts as set when the file holds its
# figure and the timer holds a set activity for it; clock pins take the
# clock's own activity, which the file also gives. Internal pins of the cells
# carry none.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# The timer carries activities forward from the inputs and the registers
# alone, so a pin fed only by SRAM or block outputs keeps none, whatever the
# file gives it. Such pins are counted apart, and the switching that this
# leaves out on the nets they drive is estimated at the file's figure and
# the TT supply.
set supply 0.7
proc activity_counts {objects kind} {
  set count   0
  set listed  0
  set held    0
  set unseen  0
  set missed  {logic 0.0 macro 0.0 cells 0}
  set scene   [sta::cmd_scene]
  foreach object $objects {
    if {[get_property $object direction] eq "internal"} {
      continue
    }
    incr count
    set name   [string map {\\ {} / .} [get_full_name $object]]
    set origin [lindex [get_property $object activity] 2]
    set named  [info exists ::so::activity($name)]
    incr listed $named
    if {$named && $origin in {user clock}} {
      incr held
    }
    if {$origin ne "unknown"} {
      continue
    }
    incr unseen
    if {!$named || $kind ne "pins" || [get_property $object direction] ne "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
      continue
    }
    set watts [expr {0.5 * [$net capacitance $scene max] * $::supply * $::supply
                     * [lindex $::so::activity($name) 0]}]
    if {[get_property [get_cells -of_objects $object] ref_name] in $::macros} {
      dict set missed macro [expr {[dict get $missed macro] + $watts}]
    } else {
      dict set missed logic [expr {[dict get $missed logic] + $watts}]
      dict incr missed cells
    }
  }
  return [list $count $listed $held $unseen {*}[dict values $missed]]
}
lassign [activity_counts [get_pins -hierarchical *] pins] \
  pins pins_listed pins_set pins_unseen missed_logic missed_macro missed_cells
lassign [activity_counts [get_ports *] ports] ports ports_listed ports_set ports_unseen
result pins   $pins  $pins_listed  $pins_set  $pins_unseen
result ports  $ports $ports_listed $ports_set $ports_unseen
result missed $missed_logic $missed_macro $missed_cells

# No power is worth reporting on a thin activity
set signals [expr {$pins + $ports}]
set reached [expr {$signals - $pins_unseen - $ports_unseen}]
if {$reached <= 0 || $pins_listed + $ports_listed < $floor * $signals
    || $pins_set + $ports_set < $floor * $reached} {
  result stopped activity
  exit 0
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Clock network: every cell with an output on a clock net, which takes the
# tree's buffers and inverters and the clock gates. Registers: the other
# sequential cells. Macros: the SRAMs and the hardened blocks.
set clock_cells {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {[get_property $pin clocks] ne ""} {
    dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set channel [open $out_dir/instances.tsv w]
set cells 0
foreach cell [get_cells -hierarchical *] {
  set name   [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {$master in $macros} {
    set class macro
  } elseif {[dict exists $clock_cells $name]} {
    set class clock
  } elseif {[dict exists $register_cells $name]} {
    set class register
  } else {
    set class combinational
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage
  puts $channel [join [list $name $master $class $internal $switching $leakage] "\t"]
  incr cells
}
close $channel
result cells $cells

# The design's own totals, for the sum of the instances to be held to
set totals [sta::design_power $scene]
result design {*}[lrange $totals 0 3]
result end
