#!/usr/bin/env bash
# ============================================================================
# check_lef_moved_pin.sh
# Top abstract with one signal pin moved
# ============================================================================
#
# Run as: tests/cases/check_lef_moved_pin.sh LEF COPY
# The first signal pin of the copy is moved 1.08 um north. Its layer and
# size are kept.
set -eu

perl -pe '
  BEGIN { $pin = ""; $signal = 0; $done = 0 }
  if (/^\s*PIN (\S+)/) { $pin = $1; $signal = 0 }
  if (/^\s*USE SIGNAL ;/) { $signal = 1 }
  if (!$done && $signal && s/^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)/sprintf("%s%s %.3f %s %.3f", $1, $2, $3 + 1.08, $4, $5 + 1.08)/e) {
    print STDERR "moved $pin 1.08 um north\n";
    $done = 1;
  }
  END { die "no signal pin in the abstract\n" unless $done }
' "$1" > "$2"
