#!/usr/bin/env bash
# ============================================================================
# bank_occupancy_no_tap.sh
# Bank occupancy monitor with no SRAM tap
# ============================================================================
#
# Run as: tests/cases/bank_occupancy_no_tap.sh MONITOR COPY
# The copy leaves out the bind of the tap into the SRAM model, so that the
# report finds no bank to watch.
set -eu

grep -q '^bind fakeram_256x128 ' "$1"
mkdir -p "$(dirname "$2")"
grep -v '^bind fakeram_256x128 ' "$1" > "$2"
