#!/usr/bin/env bash
# ============================================================================
# check_floorplan_keepout_wire.sh
# Top layout with one signal wire across the keep-out
# ============================================================================
#
# Run as: tests/cases/check_floorplan_keepout_wire.sh DEF COPY
# The first routed signal net of the copy gets an M4 segment at y 25 um
# from x 270 to 361 um, straight over the keep-out.
set -eu

perl -pe '
  BEGIN { $net = ""; $nets = 0; $done = 0 }
  if (/^NETS /) { $nets = 1 }
  if (/^END NETS/) { $nets = 0 }
  if ($nets && /^\s*- (\S+)/) { $net = $1 }
  if ($nets && !$done && /^\s*\+ ROUTED / && !/;\s*$/) {
    $_ .= "      NEW M4 ( 270000 25020 ) ( 361000 * )\n";
    print STDERR "drew M4 across the keep-out on net $net\n";
    $done = 1;
  }
  END { die "no routed net in the copy\n" unless $done }
' "$1" > "$2"
