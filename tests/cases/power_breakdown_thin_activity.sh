#!/usr/bin/env bash
# ============================================================================
# power_breakdown_thin_activity.sh
# Workload activity with every second pin's figure left out
# ============================================================================
#
# Run as: tests/cases/power_breakdown_thin_activity.sh ACTIVITY COPY
# The copy keeps the file's closing loop, so that about half of the level's
# pins and ports get an activity from it.
set -eu

grep -q '^set "::so::activity(' "$1"
mkdir -p "$(dirname "$2")"
awk '/^set "::so::activity\(/ { if (kept++ % 2) next } { print }' "$1" > "$2"
echo "kept $(grep -c '^set "::so::activity(' "$2") of $(grep -c '^set "::so::activity(' "$1") figures"
