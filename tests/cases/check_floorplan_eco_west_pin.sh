#!/usr/bin/env bash
# ============================================================================
# check_floorplan_eco_west_pin.sh
# Revision layout with one host-link pin west of the keep-out
# ============================================================================
#
# Run as: tests/cases/check_floorplan_eco_west_pin.sh DEF COPY
# The first hl_wb_* pin of the copy is put on the south edge at x 200 um,
# among the scan pins west of the keep-out.
set -eu

perl -pe '
  BEGIN { $pin = ""; $done = 0 }
  if (/^\s*- (\S+) \+ NET/) { $pin = $1 }
  if (!$done && $pin =~ /^hl_wb_/ && s/^(\s*\+ (?:PLACED|FIXED) \( )\d+( \d+ \))/${1}200000$2/) {
    print STDERR "moved $pin to x 200 um\n";
    $done = 1;
  }
  END { die "no hl_wb_ pin placed in the copy\n" unless $done }
' "$1" > "$2"
