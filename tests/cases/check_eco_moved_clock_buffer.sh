#!/usr/bin/env bash
# ============================================================================
# check_eco_moved_clock_buffer.sh
# Revision layout with one clock buffer moved
# ============================================================================
#
# Run as: tests/cases/check_eco_moved_clock_buffer.sh DEF COPY
# The first clock tree buffer of the components is moved ten sites east in
# the copy. The wires are left as they are.
set -eu

perl -pe '
  BEGIN { $done = 0 }
  if (!$done && s/^(\s*- (clkbuf_\S+) \S+ .*?\+ PLACED \( )(\d+)( \d+ \))/$1 . ($3 + 540) . $4/e) {
    print STDERR "moved $2 by 0.54 um\n";
    $done = 1;
  }
  END { die "no clock buffer in the components\n" unless $done }
' "$1" > "$2"
