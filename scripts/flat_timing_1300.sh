#!/usr/bin/env bash
# ============================================================================
# flat_timing_1300.sh
# Written by scripts/derive_1300.py from scripts/flat_timing.sh, the base's file; do not edit.
# Flat timing at both corners in both modes
# ============================================================================
set -u

# run: final layouts with their extracted parasitics. dry: the latest layout
# of each level, with estimates where no extraction exists yet.
kind=$1
out=$2
damage=${3:-}
mkdir -p "$out"
rm -f "$out"/*.result

fail() {
  echo "flat-timing: FAIL, $*"
  exit 1
}

# Top build and its port budget set: rca_top_1300 at base, or at the layout
# budgets that a later pin revision would be timed at (eco)
top=${FLAT_TOP:-rca_top_1300}
budget=${FLAT_BUDGET:-base}
case $budget in
  base|eco) ;;
  *) fail "budget set $budget, expected base or eco" ;;
esac
declare -A folder=([rca_slice_1300]=rca_slice_1300 [rca_top_1300]=$top)

libraries() {
  local corner=$1 vt group
  for vt in LVT SLVT; do
    echo "$FLAT_LIB_DIR/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
    for group in SIMPLE:211120 INVBUF:220122 AO:211120 OA:211120; do
      echo "$FLAT_LIB_DIR/asap7sc7p5t_${group%%:*}_${vt}_${corner}_nldm_${group##*:}.lib.gz"
    done
  done
  echo "$FLAT_LIB_DIR/fakeram_256x128.lib"
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

declare -A netlist spef_slow spef_fast
description=""
for level in rca_slice_1300 rca_top_1300; do
  final=$FLAT_BUILD/${folder[$level]}/7_final
  if [ -f "$final.v" ] && [ -f "${final}_slow.spef" ] && [ -f "${final}_fast.spef" ]; then
    netlist[$level]=$final.v
    spef_slow[$level]=${final}_slow.spef
    spef_fast[$level]=${final}_fast.spef
    description="$description, ${folder[$level]} 7_final extracted"
    continue
  fi
  [ "$kind" = dry ] || fail "no final netlist and slow and fast parasitics of ${folder[$level]} (${final}.v, ${final}_slow.spef, ${final}_fast.spef)"

  # The newest layout, so that a later stage left from an earlier run is
  # not taken
  layout=$(ls -t "$FLAT_BUILD/${folder[$level]}"/{6_route,5_cts,4_place}.def 2>/dev/null | head -1)
  [ -n "$layout" ] || fail "no layout of ${folder[$level]}"
  FLAT_LEVEL=$level FLAT_LAYOUT=$layout FLAT_OUT=$out FLAT_SLICE_LEF=$FLAT_SLICE_LEF \
  FLAT_LIBS="$(libraries SS) $FLAT_SLICE_LIB" \
    timeout 600 $FLAT_PNR scripts/placed_parasitics_1300.tcl > "$out/${level}_parasitics.log" 2>&1 \
    || fail "no estimates for $level, see $out/${level}_parasitics.log"
  netlist[$level]=$out/$level.v
  spef_slow[$level]=$out/$level.spef
  spef_fast[$level]=$out/$level.spef
  description="$description, ${folder[$level]} $(basename "$layout" .def) estimated"
done
description=${description#, }
[ "$budget" = base ] || description="$description, $budget budgets"

# ----------------------------------------------------------------------------
# Timing runs
# ----------------------------------------------------------------------------

runs=${FLAT_RUNS:-slow_func slow_shift fast_func fast_shift}
for run in $runs; do
  corner=${run%_*}
  mode=${run#*_}
  if [ $corner = slow ]; then libs=$(libraries SS); else libs=$(libraries FF); fi
  declare -n spef=spef_$corner
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_RESULT=$out/${corner}_$mode.result \
  FLAT_DRY=$([ "$kind" = dry ] && echo 1 || echo 0) FLAT_LIBS="$libs" FLAT_DAMAGE=$damage FLAT_BUDGET=$budget \
  FLAT_SLICE_NETLIST=${netlist[rca_slice_1300]} FLAT_TOP_NETLIST=${netlist[rca_top_1300]} \
  FLAT_SLICE_SPEF=${spef[rca_slice_1300]} FLAT_TOP_SPEF=${spef[rca_top_1300]} \
  FLAT_SDC=constraints/$([ $mode = func ] && echo rca_top_1300_func.sdc || echo rca_top_shift.sdc) \
    timeout 900 $FLAT_PNR scripts/flat_timing_1300.tcl > "$out/${corner}_$mode.log" 2>&1
  code=$?
  unset -n spef
  grep '^flat-timing' "$out/${corner}_$mode.log"
  [ $code -eq 0 ] || echo "flat-timing $corner $mode: exit $code, see $out/${corner}_$mode.log"
done

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

failed=0
count=0
for run in $runs; do
  count=$((count + 1))
  if ! grep -q '^result PASS' "$out/$run.result" 2>/dev/null; then
    failed=$((failed + 1))
  fi
done
if [ "$kind" = dry ]; then
  echo "flat-timing: DRY RUN on $description, $failed of $count runs miss; not a sign-off result"
elif [ $failed -ne 0 ]; then
  fail "$failed of $count runs on $description"
else
  echo "flat-timing: PASS, $count runs on $description"
fi
