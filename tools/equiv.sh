#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# Equivalence of one level's netlist against its RTL
# ============================================================================
#
# Run as: tools/equiv.sh LEVEL NETLIST WORK [DAMAGE]
# The design's files, clocks and held inputs come from the environment, as
# the Makefile passes them. DAMAGE is a script that edits the netlist copy,
# and EQUIV_EXPECT=differ then turns the verdict around.
set -u

synth=${SYNTH:-gatesyn}
checker=${EQUIV:-eqcheck}
expect=${EQUIV_EXPECT:-equal}

level=$1
netlist=$2
damage=${4:-}

# eqcheck refuses a path through a symbolic link, and inputs in the folder it
# runs in, so it runs in the real work folder with every input in in/.
mkdir -p "$3"
work=$(readlink -f "$3")
rm -rf "$work/in" "$work"/*.log "$work"/*.json "$work"/*.yaml "$work"/*.txt
mkdir -p "$work/in"

fail() {
  echo "$level equiv: $*" >&2
  exit 5
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$EQUIV_STAGES/hints.lec" ] || fail "no synthesis stages in $EQUIV_STAGES"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in $EQUIV_VT; do
  for group in SEQ:220123 SIMPLE:211120 INVBUF:220122 AO:211120 OA:211120; do
    name=${group%%:*}
    date=${group##*:}
    libs+=($(ls "$lib_dir"/asap7sc7p5t_${name}_${vt}_SS_nldm_${date}.lib*))
  done
done
libs+=("$lib_dir/fakeram_256x128.lib")

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

ref_args=(--top "$level" --findings "$work/in/findings.txt" -o "$work/in/ref.v")
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for port in $EQUIV_REMOVE; do
  ref_args+=(--remove-port "$port")
done
for box in $EQUIV_BLACKBOX; do
  ref_args+=(--blackbox "$box")
done

$synth ref "${ref_args[@]}" $EQUIV_SOURCES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "the reference was not written"; }

# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

# The removed outputs become inner wires, and cells with no connection (fill
# and tap cells) are dropped, since they hold no logic.
perl -ne '
  BEGIN { @ports = split " ", shift @ARGV; $state = 0 }
  if ($state == 0 && /^module /) { $state = 1 }
  if ($state == 1) {
    $head .= $_;
    if (/\);/) {
      for $port (@ports) {
        $head =~ s/\s*\b\Q$port\E\s*,//;
        $head =~ s/,\s*\b\Q$port\E\s*\)/)/;
      }
      print $head;
      $state = 2;
    }
    next;
  }
  for $port (@ports) {
    s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)\Q$port\E;/$1wire$2$port;/;
  }
  next if /^\s*\S+\s+\S+\s*\(\);\s*$/;
  print;
' "$EQUIV_REMOVE" "$netlist" > "$work/in/net.v" || fail "the netlist copy failed"

if [ -n "$damage" ]; then
  bash "$damage" "$work/in/net.v" 2> "$work/damage.log" || { cat "$work/damage.log"; fail "$damage failed"; }
  echo "$level equiv: $(basename "$damage"), $(cat "$work/damage.log")"
fi

cp -r "$EQUIV_STAGES" "$work/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

quote_list() {
  local out="" item
  for item in "$@"; do
    out="$out${out:+, }'$item'"
  done
  echo "[$out]"
}

constants=""
for hold in $EQUIV_HOLD; do
  constants="$constants${constants:+, }${hold%%=*}: ${hold##*=}"
done

# The pulse rule is turned off with two clocks, since it refuses the clk
# and hclk crossings. Glitches and crossings then go unchecked here.
control_rule=on
if [ $(wc -w <<< "$EQUIV_CLOCKS") -gt 1 ]; then
  control_rule=off
fi

cat > "$work/job.yaml" << EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(quote_list "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quote_list $EQUIV_CLOCKS)
constants: {$constants}
control_rule: $control_rule
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL
report_json: report.json
log_file: check.log
EOF

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

cd "$work"
start=$SECONDS
$checker --config job.yaml > run.log 2>&1
code=$?
seconds=$((SECONDS - start))
echo "$code $seconds" > result.txt

# Exit 0 is a proof. Exit 1 is a difference and 2 is no answer within the
# budget, and neither is a pass. From 3 on the job or a design was refused.
case $code in
  0) verdict="equal to the RTL" ;;
  1) verdict="not equal to the RTL" ;;
  2) verdict="no answer" ;;
  *) verdict="not checked" ;;
esac
grep -m1 -o 'Verdict: .*' run.log | cut -c1-300
grep -o 'diagnosis: \(points that differ\|suspect\).*' run.log | head -4 | cut -c1-200

if [ "$expect" = differ ]; then
  case $code in
    1|2) echo "$level equiv: $verdict after the damage, as it must be ($seconds s)"; exit 0 ;;
    0)   echo "$level equiv: FAIL, the damaged netlist was proved equal ($seconds s)"; exit 1 ;;
    *)   echo "$level equiv: FAIL, $verdict, exit $code, see $work/run.log"; exit 1 ;;
  esac
fi

if [ $code -eq 0 ]; then
  echo "$level equiv: PASS, $verdict ($seconds s)"
else
  echo "$level equiv: FAIL, $verdict, exit $code, see $work/run.log"
fi
exit $code
