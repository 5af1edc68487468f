# ============================================================================
# pdn_1300.tcl
# Written by scripts/derive_1300.py from flow/pdn.tcl, the base's file; do not edit.
# Power grid of one level
# ============================================================================

source [file dirname [info script]]/common.tcl
load_stage 2_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

if {$level eq "rca_slice_1300"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Mesh above the slices, fed from the bumps on M9
if {$level eq "rca_top_1300"} {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
  add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# SRAM supply rails are on M4 under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Slices are joined at their M6 supply pins from the M7 straps
if {$level eq "rca_top_1300"} {
  define_pdn_grid -name slice -voltage_domains CORE -macro -cells rca_slice_1300 -halo {0 0 0 0}
  add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# One array a net on M9, ground offset by half a pitch in both directions.
# Pads that would reach into the keep-out, which has no M9, are left out.
# Each pad is also written as feed points on the net's M9 straps under it.
if {$level eq "rca_top_1300"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width  [expr {[$die dx] / 1000.0}]
  set die_height [expr {[$die dy] / 1000.0}]
  set keepout_x1 [expr {($die_width - $keepout_width) / 2.0}]
  set keepout_x2 [expr {$keepout_x1 + $keepout_width}]
  set half [expr {$bump_pad / 2.0}]
  set supply 0.63
  set points [open $report_dir/bump_points.txt w]
  foreach net {VDD VSS} start [list $bump_offset [expr {$bump_offset + $bump_pitch / 2.0}]] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        }
      }
    }
    set straps [lsort -real -unique $straps]
    set sources [open $build_dir/bumps_$net.vsrc w]
    set count 0
    for {set x $start} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      for {set y $start} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        if {$x + $half > $keepout_x1 && $x - $half < $keepout_x2 && $y - $half < $keepout_height} {
          continue
        }
        puts $sources [format "%.1f, %.1f, %.1f, %.2f" $x $y $bump_pad $supply]
        foreach strap $straps {
          if {abs($strap - $x) <= $half} {
            puts $points [format "%s M9 %.3f %.3f" $net $strap $y]
          }
        }
        incr count
      }
    }
    close $sources
    puts "pdn: $count $net bumps"
  }
  close $points
}

save_stage 3_pdn
