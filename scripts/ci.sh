#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks: function, flow, constraints and floorplan
# ============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
logs=build/ci

# Function checks on the sources, at both levels
function_checks="lock,design,bench,coverage,mutants"

# Each step is a name and a command; its log is kept under build/ci.
run_step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - started)) s)" >"$logs/$name.result"
  else
    echo "FAIL $name ($((SECONDS - started)) s), exit $?" >"$logs/$name.result"
  fi
}

# Sign-off function groups and the flow run side by side, each level of the
# base followed by the same level of the two-bank derivative and of the
# speed grade, so that no more than two of these runs share the machine
{
  run_step slice_function timeout 4800 signoff run signoff/rca_slice.toml --only "$function_checks" \
    --out build/ci/signoff_slice
  run_step slice_b2_function timeout 4800 signoff run signoff/rca_slice_b2.toml --only "$function_checks" \
    --out build/ci/signoff_slice_b2
  run_step slice_1300_function timeout 4800 signoff run signoff/rca_slice_1300.toml --only "$function_checks" \
    --out build/ci/signoff_slice_1300
} &
{
  run_step top_function timeout 4800 signoff run signoff/rca_top.toml --only "$function_checks" --out build/ci/signoff_top
  run_step top_b2_function timeout 4800 signoff run signoff/rca_top_b2.toml --only "$function_checks" \
    --out build/ci/signoff_top_b2
  run_step top_1300_function timeout 4800 signoff run signoff/rca_top_1300.toml --only "$function_checks" \
    --out build/ci/signoff_top_1300
} &

# The build inputs as last released, and the derivative's and the speed
# grade's copies of the base's files as their scripts write them
run_step base_inputs timeout 300 make check-base-inputs check-derived check-derived-1300

# Flow at full size through detailed routing, the slice first because the
# top places and routes against its views
run_step slice_flow timeout 3600 make slice-gds slice-views
run_step top_flow timeout 3600 make top-gds

# Constraints and taps on each placed level
run_step slice_early timeout 1800 signoff run signoff/rca_slice.toml --early build/rca_slice/4_place.def --out build/ci/early_slice
run_step top_early timeout 1800 signoff run signoff/rca_top.toml --early build/rca_top/4_place.def --out build/ci/early_top

# Routed layouts: legal macros, connected supplies, routed nets, router rules,
# constraints and slack, each miss held to signoff/pending
layout_checks="placement,macros,grid,routing,constrained,sdc,exceptions,slack"
run_step slice_layout timeout 3600 signoff run signoff/rca_slice.toml --only "$layout_checks" --out build/ci/layout_slice
run_step top_layout timeout 3600 signoff run signoff/rca_top.toml --only "$layout_checks" --out build/ci/layout_top

# Final netlists against the RTL
run_step equivalence timeout 3600 make equiv

# Floorplan and scan targets
run_step floorplan timeout 600 make check-floorplan

# ECO revision on the routed base, against the base, its netlist against
# the RTL, and its flat timing and scan shift
run_step eco_revision timeout 1800 make top-eco check-eco check-floorplan-eco top-eco-equiv \
  flat-timing-eco scan-shift-eco

# The top's abstract and timing models of both revisions against their layouts
run_step views timeout 1800 make top-lef top-eco-lef check-lef top-models top-eco-models check-model check-model-eco

# The derivative through detailed routing, its placed levels' constraints,
# and its own checks on the final layouts
run_step b2_flow timeout 3600 make slice-b2-views top-b2-gds
run_step slice_b2_early timeout 1800 signoff run signoff/rca_slice_b2.toml --early build/rca_slice_b2/4_place.def \
  --out build/ci/early_slice_b2
run_step top_b2_early timeout 1800 signoff run signoff/rca_top_b2.toml --early build/rca_top_b2/4_place.def \
  --out build/ci/early_top_b2
run_step b2_checks timeout 3600 make check-floorplan-b2 equiv-b2 flat-timing-b2 scan-shift-b2 four-state-b2 bank-occupancy-b2

# Clock gates of every final netlist that the flow built, and the bad cases
# of the gating checks
run_step clock_gates timeout 600 make check-clock-gates-rca_slice check-clock-gates-rca_top \
  check-clock-gates-rca_top_eco check-clock-gates-rca_slice_b2 check-clock-gates-rca_top_b2 \
  check-clock-gates-case ungated-registers-case

# The speed grade through placement, the slice through its views first
# because the top places against them, and its placed levels' constraints
run_step 1300_flow timeout 3600 make slice-1300-views top-1300-place
run_step slice_1300_early timeout 1800 signoff run signoff/rca_slice_1300.toml --early build/rca_slice_1300/4_place.def \
  --out build/ci/early_slice_1300
run_step top_1300_early timeout 1800 signoff run signoff/rca_top_1300.toml --early build/rca_top_1300/4_place.def \
  --out build/ci/early_top_1300

# The rebuilt layouts of every level against the released ones
run_step released_layouts timeout 300 make check-layouts

wait

passed=0
failed=0
for step in slice_function top_function slice_flow top_flow slice_early top_early slice_layout top_layout equivalence floorplan \
            eco_revision released_layouts views slice_b2_function top_b2_function base_inputs b2_flow slice_b2_early \
            top_b2_early b2_checks clock_gates slice_1300_function top_1300_function 1300_flow slice_1300_early top_1300_early; do
  if [ ! -f "$logs/$step.result" ]; then
    echo "FAIL $step (no result)"
    failed=$((failed + 1))
    continue
  fi
  cat "$logs/$step.result"
  if grep -q '^PASS' "$logs/$step.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 40 "$logs/$step.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
