#!/usr/bin/env bash
# ============================================================================
# equiv_swap_pins.sh
# Swaps two inputs of one gate in a netlist copy
# ============================================================================
#
# Run as: tests/cases/equiv_swap_pins.sh NETLIST
# The first AO21 whose A1 and B nets differ has them swapped in place, so
# A1 & A2 | B becomes B & A2 | A1. Give it a scratch copy only.
set -eu

perl -0777 -i -pe '
  $done = 0;
  s{^(\s*AO21x\w+\s+(\S+)\s+\(.*?\);)}{
    my ($cell, $name) = ($1, $2);
    my ($a1) = $cell =~ /\.A1\(([^()]*)\)/;
    my ($b)  = $cell =~ /\.B\(([^()]*)\)/;
    if (!$done && defined $a1 && defined $b && $a1 ne $b) {
      $cell =~ s/\.A1\(\Q$a1\E\)/.A1(\x00)/;
      $cell =~ s/\.B\(\Q$b\E\)/.B($a1)/;
      $cell =~ s/\x00/$b/;
      print STDERR "swapped A1 ($a1) and B ($b) of $name\n";
      $done = 1;
    }
    $cell;
  }gmse;
  END { die "no AO21 gate with two different nets on A1 and B\n" unless $done }
' "$1"
