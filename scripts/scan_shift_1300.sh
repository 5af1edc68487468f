#!/usr/bin/env bash
# ============================================================================
# scan_shift_1300.sh
# Written by scripts/derive_1300.py from scripts/scan_shift.sh, the base's file; do not edit.
# Scan shift simulation of both stitched levels
# ============================================================================
set -u

out=$1
damage=${2:-}
rm -rf "$out/cells"
mkdir -p "$out/cells"
rm -f "$out"/*.chains "$out"/*.v "$out"/*.log

fail() {
  echo "scan-shift: FAIL, $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only its regular-Vt cells, so each low-Vt name gets a copy
# of the same function. Flop outputs get 10 ps, so a flop behind more clock
# buffers than its chain neighbour still samples the old value in a
# zero-delay run.
[ -f "$SCAN_MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no cell models in $SCAN_MODELS"
for vt in L SL; do
  for group in AO INVBUF OA SIMPLE; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$SCAN_MODELS/asap7sc7p5t_${group}_RVT_TT_201020.v"
  done > "$out/cells/combinational_$vt.v"
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g; s/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /" \
    "$SCAN_MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/cells/sequential_$vt.v"
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$SCAN_MODELS/empty.v" > "$out/cells/physical_$vt.v"
done

# ----------------------------------------------------------------------------
# Netlists and chain tables
# ----------------------------------------------------------------------------

for layout in "$SCAN_SLICE_LAYOUT" "$SCAN_TOP_LAYOUT"; do
  [ -f "$layout" ] || fail "no layout $layout"
done

SCAN_LEVEL=rca_slice_1300 SCAN_LAYOUT=$SCAN_SLICE_LAYOUT SCAN_OUT=$out \
SCAN_REPORT=$SCAN_SLICE_REPORT SCAN_DAMAGE=$damage \
  timeout 600 $SCAN_PNR scripts/scan_netlist_1300.tcl > "$out/rca_slice_netlist.log" 2>&1 \
  || fail "no slice netlist, see $out/rca_slice_netlist.log"
grep '^scan_\(netlist\|cut\)' "$out/rca_slice_netlist.log"

SCAN_LEVEL=rca_top_1300 SCAN_LAYOUT=$SCAN_TOP_LAYOUT SCAN_OUT=$out \
SCAN_REPORT=$SCAN_TOP_REPORT SCAN_SLICE_REPORT=$SCAN_SLICE_REPORT \
SCAN_SLICE_TABLE=$out/rca_slice_1300.chains SCAN_SLICE_LEF=$SCAN_SLICE_LEF \
  timeout 600 $SCAN_PNR scripts/scan_netlist_1300.tcl > "$out/rca_top_netlist.log" 2>&1 \
  || fail "no top netlist, see $out/rca_top_netlist.log"
grep '^scan_netlist' "$out/rca_top_netlist.log"

# ----------------------------------------------------------------------------
# Shift runs
# ----------------------------------------------------------------------------

cells=$(ls "$out"/cells/*.v)
printf '%s\n' $cells tb/models/fakeram_256x128.sv "$out/rca_slice_1300.v" \
  tests/scan_shift/rca_scan_shifter.sv tests/scan_shift/rca_scan_shift_slice_tb_1300.sv > "$out/slice.f"
printf '%s\n' $cells tb/models/fakeram_256x128.sv "$out/rca_slice_1300.v" "$out/rca_top_1300.v" \
  tests/scan_shift/rca_scan_shifter.sv tests/scan_shift/rca_scan_shift_top_tb_1300.sv > "$out/top.f"

failed=0
for level in rca_slice_1300 rca_top_1300; do
  if [ $level = rca_slice_1300 ]; then command=$SCAN_SIM_SLICE; else command=$SCAN_SIM_TOP; fi
  timeout 600 $command +level=$level +chains=$out/$level.chains > "$out/$level.log" 2>&1
  code=$?
  grep '^scan-shift: rca_[a-z]* chain' "$out/$level.log" | head -20
  if [ $code -eq 0 ] && grep -q "^scan-shift: $level: PASS" "$out/$level.log"; then
    grep "^scan-shift: $level: PASS" "$out/$level.log"
  else
    echo "scan-shift: $level: FAIL (exit $code, see $out/$level.log)"
    failed=1
  fi
done

stages=""
for layout in "$SCAN_SLICE_LAYOUT" "$SCAN_TOP_LAYOUT"; do
  stages="$stages, $(basename "$(dirname "$layout")") $(basename "$layout" .def)"
done
stages=${stages#, }
if [ $failed -ne 0 ]; then
  fail "on $stages"
fi
echo "scan-shift: PASS, every chain of both levels on $stages"
