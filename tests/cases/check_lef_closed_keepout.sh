#!/usr/bin/env bash
# ============================================================================
# check_lef_closed_keepout.sh
# Top abstract obstructed over the whole block
# ============================================================================
#
# Run as: tests/cases/check_lef_closed_keepout.sh LEF COPY
# Every obstruction layer of the copy is one box over the whole block, as
# the layout tool writes it before the keep-out is cut open.
set -eu

perl -ne '
  BEGIN { $size = ""; $inside = 0; $layers = 0 }
  if (/^\s*SIZE (\S+) BY (\S+) ;/) { $size = "$1 $2" }
  if (/^\s*OBS\b/) { $inside = 1 }
  elsif ($inside && /^\s*END\b/) { $inside = 0 }
  elsif ($inside && /^\s*RECT\b/) { next }
  print;
  if ($inside && /^\s*LAYER /) {
    die "no SIZE ahead of the obstructions\n" unless $size;
    print "     RECT  0 0 $size ;\n";
    $layers++;
  }
  END {
    die "no obstruction layer in the abstract\n" unless $layers;
    print STDERR "closed $layers obstruction layers over the whole block\n";
  }
' "$1" > "$2"
