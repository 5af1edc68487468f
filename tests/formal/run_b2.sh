#!/usr/bin/env bash
# ============================================================================
# run_b2.sh
# Written by scripts/derive_b2.py from tests/formal/run.sh, the base's file; do not edit.
# Tag window and CLOSED ordering proofs
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/formal_b2
# patch refuses a path through the build link, so the real folder is used.
work=$(readlink -f build/formal_b2)

# Scratch sources
# The front end takes no "|->", so the RTL's same-cycle implications are
# rewritten as "!a || b" in the copies, which keeps them in the proof.
rewrite() {
  perl -pi -e 's/(disable iff \(rst_n !== 1.b1\)) (.*?) \|-> (.*)\);\s*$/$1 !($2) || ($3));\n/' "$1"/*.sv
  if grep -q -- '|->' "$1"/*.sv; then
    echo "FAIL unrewritten implication in $1" >&2
    exit 1
  fi
}

rm -rf "$work/src" "$work/src_no_window"
mkdir -p "$work/src" "$work/src_no_window"
cp rtl/rca_pkg_b2.sv "$work/src/rca_pkg.sv"
cp rtl/top/rca_sequence.sv rtl/top/rca_close_engine.sv "$work/src/"
cp rtl/rca_pkg_b2.sv "$work/src_no_window/rca_pkg.sv"
cp rtl/top/rca_close_engine.sv "$work/src_no_window/"
patch --quiet -o "$work/src_no_window/rca_sequence.sv" rtl/top/rca_sequence.sv tests/formal/no_window.patch
rewrite "$work/src"
rewrite "$work/src_no_window"

# Each task's verdict is the status line that the tool writes last.
status=0
run_task() {
  local task=$1 expect=$2 limit=$3
  local started=$SECONDS
  (cd tests/formal && timeout "$limit" sby -f -d "$work/$task" seq_close_r10_b2.sby "$task") >"$work/$task.log" 2>&1 || true
  local verdict=ERROR
  if [[ -s $work/$task/status ]]; then
    verdict=$(awk '{print $1; exit}' "$work/$task/status")
  fi
  if [[ $verdict == "$expect" ]]; then
    echo "ok   $task $verdict ($((SECONDS - started)) s)"
  else
    echo "FAIL $task $verdict, expected $expect ($((SECONDS - started)) s)"
    status=1
  fi
}

run_task prove PASS 300
run_task reach PASS 300
run_task no_window FAIL 300

# The stage without the window must fail on the CLOSED ordering itself.
if ! grep -q 'Assert failed in seq_close_r10: .*close_after_ack' "$work/no_window.log"; then
  echo "FAIL no_window did not fail close_after_ack"
  status=1
fi

exit $status
