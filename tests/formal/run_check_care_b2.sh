#!/usr/bin/env bash
# ============================================================================
# run_check_care_b2.sh
# Written by scripts/derive_b2.py from tests/formal/run_check_care.sh, the base's file; do not edit.
# Equivalence of the range check's surviving mutant at rca_slice_check.sv:79
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
# FORMAL_WORK names another scratch folder than build/formal.
work=${FORMAL_WORK:-build/formal_b2}
mkdir -p "$work"
work=$(readlink -f "$work")
src="$work/check_care"
rm -rf "$src"
mkdir -p "$src"
cp rtl/rca_pkg_b2.sv "$src/rca_pkg.sv"
cp rtl/slice/rca_slice_check.sv tests/formal/check_care_bit0.sv tests/formal/check_care_bit0.sby "$src/"

# CARE_J draws the compare of another j, to see the proof fail where bit 0
# matters (an even j + 16).
j=${CARE_J:-27}

# The copy inverts here_size[0] in the compare of care[27] (with 43) only.
sed -e 's/^module rca_slice_check$/module rca_slice_check_bit0/' \
    -e "s/assign care\[j\] = (here_size <= SIZE_W'(j + 16));/assign care[j] = (((j == $j) ? (here_size ^ SIZE_W'(1)) : here_size) <= SIZE_W'(j + 16));/" \
    rtl/slice/rca_slice_check.sv > "$src/rca_slice_check_bit0.sv"
if ! grep -q "j == $j" "$src/rca_slice_check_bit0.sv" || ! grep -q '^module rca_slice_check_bit0' "$src/rca_slice_check_bit0.sv"; then
  echo "FAIL the mutated copy was not made" >&2
  exit 1
fi

(cd "$src" && timeout 600 sby -f -d "$src/run" check_care_bit0.sby prove) >"$src/run.log" 2>&1 || true
verdict=ERROR
if [[ -s $src/run/status ]]; then
  verdict=$(awk '{print $1; exit}' "$src/run/status")
fi
echo "check_care_bit0 (care[$j]) $verdict"
[[ $verdict == PASS ]]
