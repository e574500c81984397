#!/usr/bin/env bash
# Early estimate of static IR drop per rail for the virus and sustained workloads

set -u -o pipefail

cd "$(dirname "$0")/.." || exit 1

TEST_DIR=tests/ir
RESULTS=build/flow/results/asap7/estoril_rrt/base
SUPPLY_V=0.7
RUN_SECONDS=${IR_TIMEOUT:-1200}
WORKLOADS="virus sustained"

usage() {
  echo "usage: scripts/check_ir.sh [--limit PCT] [--out DIR] [DATABASE]"
  echo "  DATABASE     .odb to analyse (default $RESULTS/6_final.odb, else 3_place.odb as an estimate)"
  echo "  --limit PCT  worst drop allowed on each rail under the virus, in % of ${SUPPLY_V} V"
  echo "               (default: ir_drop_pct of signoff/estoril_rrt.limits.toml)"
  echo "  --out DIR    results folder (default build/ir)"
}

say() {
  echo "check_ir: $*"
}

fail() {
  echo "IR FAIL: $*"
  [ -n "${SUMMARY:-}" ] && [ -d "$(dirname "$SUMMARY")" ] && echo "IR FAIL: $*" >> "$SUMMARY"
  exit 1
}

limit=""
out=build/ir
database=""
while [ $# -gt 0 ]; do
  case "$1" in
    --limit) limit=${2:-}; shift ;;
    --out) out=${2:-}; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) database=$1 ;;
  esac
  shift
done
case "$out" in
  build/flow|build/flow/*) fail "results must not go under build/flow" ;;
esac
mkdir -p "$out" || fail "cannot create $out"
SUMMARY=$out/summary.txt
rm -f "$SUMMARY"

# Find the tools
for tool in verilator openroad python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
PYTHON=${PYTHON_EXE:-/usr/bin/python3}
"$PYTHON" -c "import numpy, klayout.lay" 2> /dev/null || fail "$PYTHON has no numpy or klayout"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Pick the database
estimates=()
if [ -z "$database" ]; then
  if [ -f "$RESULTS/6_final.odb" ]; then
    database=$RESULTS/6_final.odb
  else
    database=$RESULTS/3_place.odb
  fi
fi
[ -f "$database" ] || fail "database $database not found"
routed=0
case "$(basename "$database")" in
  6_*) routed=1 ;;
  *) estimates+=("database $(basename "$database") is not routed: cell loads are estimated from placement") ;;
esac
say "database $database"

# Read the limit and the macro power from the project's files
LIMITS=signoff/estoril_rrt.limits.toml
for file in $LIMITS signoff/power_sources.toml design.json constraints/func.sdc \
            $TEST_DIR/ir_top.sv $TEST_DIR/ir_drop.tcl $TEST_DIR/ir_map.py; do
  [ -f "$file" ] || fail "missing $file"
done
if [ -z "$limit" ]; then
  limit=$(python3 -c "import tomllib; print(tomllib.load(open('$LIMITS', 'rb'))['limits']['ir_drop_pct'])") \
    || fail "cannot read ir_drop_pct from $LIMITS"
fi
python3 -c "import sys; sys.exit(0 if float('$limit') > 0 else 1)" 2> /dev/null || fail "limit '$limit' is not a positive number"
macro_mw=$(python3 -c "
import tomllib
power = tomllib.load(open('$LIMITS', 'rb'))['power']['macro_mw']
print(' '.join(f'{name} {mw}' for name, mw in power.items()))") || fail "cannot read macro_mw from $LIMITS"
[ -n "$macro_mw" ] || fail "no macro_mw in $LIMITS"
say "limit ${limit}% of ${SUPPLY_V} V a rail under the virus, macro power (mW): $macro_mw"

# Build the bench on the RTL
# A simulation of the layout's own netlist is not wired in yet, so the activity always
# comes from the RTL and only the ports and macro pins carry simulated toggles.
estimates+=("activity comes from an RTL simulation, which annotates only the ports and macro pins of the netlist; OpenSTA propagates the rest")
estimates+=("macro power is the specification's 2.0 mW a macro, not a model")
SIM_DIR=build/ir/rtl
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || fail "cannot read design.json"
model_files="rtl/models/fakeram_256x128.v rtl/models/fakeregfile_128x64.v"
binary=$SIM_DIR/Vir_top
stale=1
if [ -x "$binary" ]; then
  stale=0
  for file in $rtl_files $bench_files $model_files $TEST_DIR/ir_top.sv scripts/check_ir.sh; do
    [ "$file" -nt "$binary" ] && stale=1
  done
fi
if [ "$stale" -eq 1 ]; then
  say "building the bench with tracing into $SIM_DIR"
  mkdir -p "$SIM_DIR"
  verilator --binary --timing -j 3 --trace -Wno-fatal --top-module ir_top -Mdir "$SIM_DIR" \
    $bench_files $TEST_DIR/ir_top.sv $rtl_files $model_files > "$SIM_DIR/build.log" 2>&1 \
    || { tail -n 20 "$SIM_DIR/build.log"; fail "verilator build failed, see $SIM_DIR/build.log"; }
fi
[ -x "$binary" ] || fail "no bench binary $binary"

# Copy the macros' Liberty without power
mkdir -p "$out/lib"
for macro in $(awk '{for (i = 1; i <= NF; i += 2) print $i}' <<< "$macro_mw"); do
  python3 $TEST_DIR/ir_map.py liberty --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib" \
    --out "$out/lib/$macro.lib" || fail "cannot copy the Liberty of $macro"
done

# Write the bump sources
python3 $TEST_DIR/ir_map.py sources --sources signoff/power_sources.toml --supply $SUPPLY_V --out "$out" \
  || fail "cannot write the bump sources"

# Run each workload and solve both rails
declare -A power_mw drop_mv drop_pct
for workload in $WORKLOADS; do
  dir=$out/$workload
  mkdir -p "$dir"
  rm -f "$dir"/*.vcd "$dir"/*.csv "$dir"/*.png "$dir"/bench.log "$dir"/openroad.log

  # Simulate and dump the steady window
  say "$workload: simulating (time limit ${RUN_SECONDS} s)"
  timeout "$RUN_SECONDS" "$binary" +test=$workload +period_ns=1.111 +ir_vcd="$dir/activity.vcd" \
    > "$dir/bench.log" 2>&1
  status=$?
  [ "$status" -eq 0 ] || fail "$workload: bench exited with status $status, see $dir/bench.log"
  grep -qx "BENCH PASS" "$dir/bench.log" && ! grep -q "BENCH FAIL" "$dir/bench.log" \
    || fail "$workload: bench did not pass, see $dir/bench.log"
  start_ns=$(sed -n "s/^FIGURE ${workload}_start_ns //p" "$dir/bench.log")
  end_ns=$(sed -n "s/^FIGURE ${workload}_end_ns //p" "$dir/bench.log")
  [ -n "$start_ns" ] && [ -n "$end_ns" ] || fail "$workload: no FIGURE window in $dir/bench.log"
  [ -s "$dir/activity.vcd" ] || fail "$workload: no activity dump $dir/activity.vcd"

  # Cut the dump to the window
  python3 $TEST_DIR/ir_map.py trim --vcd "$dir/activity.vcd" --out "$dir/window.vcd" \
    --start-ns "$start_ns" --end-ns "$end_ns" || fail "$workload: cannot cut $dir/activity.vcd to the window"
  rm -f "$dir/activity.vcd"
  say "$workload: window $start_ns to $end_ns ns ($(du -h "$dir/window.vcd" | cut -f1))"

  # Solve both rails
  cp "$out/VDD.vsrc" "$out/VSS.vsrc" "$dir/"
  say "$workload: power and IR drop in openroad"
  IR_ODB=$database IR_VCD=$dir/window.vcd IR_OUT=$dir IR_SDC=constraints/func.sdc IR_ROUTED=$routed \
    IR_MACRO_MW="$macro_mw" IR_MACRO_LIBS=$out/lib IR_SUPPLY_V=$SUPPLY_V \
    timeout "$RUN_SECONDS" openroad -exit -no_init -threads 3 $TEST_DIR/ir_drop.tcl > "$dir/openroad.log" 2>&1
  status=$?
  grep -qx "IR done" "$dir/openroad.log" && [ "$status" -eq 0 ] \
    || { grep -E "ERROR|Error" "$dir/openroad.log" | head -n 5; fail "$workload: openroad failed (status $status), see $dir/openroad.log"; }

  annotated=$(sed -n 's/^Annotated \([0-9]*\) pin activities.*/\1/p' "$dir/openroad.log" | head -n 1)
  [ -n "$annotated" ] && [ "$annotated" -gt 0 ] || fail "$workload: no pin activity annotated from the dump"
  cell_w=$(awk '$1 == "Total" && NF >= 5 {print $5; exit}' "$dir/openroad.log")
  macros=$(sed -n 's/^IR macro_power_mw //p' "$dir/openroad.log")
  [ -n "$cell_w" ] && [ -n "$macros" ] || fail "$workload: no power total in $dir/openroad.log"
  liberty_macro_w=$(awk '$1 == "Macro" && NF >= 5 {print $5; exit}' "$dir/openroad.log")
  python3 -c "import sys; sys.exit(0 if abs(float('$liberty_macro_w')) < 1e-9 else 1)" 2> /dev/null \
    || fail "$workload: the macros' Liberty still gives '$liberty_macro_w' W"
  macro_count=$(grep -c '^macro ' "$dir/layout.txt")
  power_mw[$workload]=$(python3 -c "print(f'{$cell_w * 1e3 + $macros:.3f}')") || fail "$workload: unreadable power '$cell_w'"
  say "$workload: $annotated pins annotated, cells $(python3 -c "print(f'{$cell_w * 1e3:.3f}')") mW + $macro_count macros $macros mW = ${power_mw[$workload]} mW"

  for net in VDD VSS; do
    report=$(awk -v net="$net" '/^Net +: /{current = $3} current == net && /^Worstcase IR drop/ {print $4} current == net && /^Percentage drop/ {print $4}' "$dir/openroad.log" | tr '\n' ' ')
    read -r worst_v percent <<< "$report"
    [ -n "${worst_v:-}" ] && [ -n "${percent:-}" ] || fail "$workload: no IR report for $net in $dir/openroad.log"
    [ -s "$dir/$net.voltage.csv" ] || fail "$workload: no voltage file for $net"
    drop_mv[$workload,$net]=$(python3 -c "print(f'{$worst_v * 1e3:.3f}')")
    drop_pct[$workload,$net]=$(python3 -c "print(f'{$worst_v / $SUPPLY_V * 100:.3f}')")
    say "$workload: $net worst drop ${drop_mv[$workload,$net]} mV, ${drop_pct[$workload,$net]}% (openroad: $percent %)"

    # Draw the drop map
    read -r _ x0 y0 x1 y1 < <(grep '^die ' "$dir/layout.txt")
    grep '^macro ' "$dir/layout.txt" > "$dir/macros.txt"
    points=$(awk -F', *' '{printf "%s,%s ", $1, $2}' "$dir/$net.vsrc")
    "$PYTHON" $TEST_DIR/ir_map.py picture --voltages "$dir/$net.voltage.csv" --net $net --supply $SUPPLY_V \
      --die "$x0,$y0,$x1,$y1" --macros "$dir/macros.txt" --points $points --scale-mv "${drop_mv[$workload,$net]}" \
      --title "$workload $net drop, worst ${drop_mv[$workload,$net]} mV" --picture "$out/${workload}_$net.png" \
      || fail "$workload: cannot draw the $net drop map"
  done
done

# Judge the virus and compare the workloads
verdict=PASS
reasons=()
for net in VDD VSS; do
  if ! python3 -c "import sys; sys.exit(0 if ${drop_pct[virus,$net]} <= $limit else 1)"; then
    verdict=FAIL
    reasons+=("virus $net drop ${drop_pct[virus,$net]}% over ${limit}%")
  fi
done
if ! python3 -c "import sys; sys.exit(0 if ${power_mw[sustained]} < ${power_mw[virus]} else 1)"; then
  verdict=FAIL
  reasons+=("sustained power ${power_mw[sustained]} mW is not below the virus power ${power_mw[virus]} mW")
fi

commit=$(git rev-parse --short HEAD 2> /dev/null || echo unknown)
{
  echo "Static IR drop, early estimate from RTL activity, commit $commit$(git diff --quiet HEAD -- rtl tb flow constraints signoff 2> /dev/null || echo ' with uncommitted changes')"
  echo "The figures that count are sign-off's power and ir groups (make ir-runs ir-maps)."
  echo "database $database"
  echo "supply ${SUPPLY_V} V, limit ${limit}% a rail under the virus"
  echo
  printf "%-10s %10s %10s %8s %10s %8s\n" workload power_mw VDD_mV VDD_pct VSS_mV VSS_pct
  for workload in $WORKLOADS; do
    printf "%-10s %10s %10s %8s %10s %8s\n" $workload ${power_mw[$workload]} ${drop_mv[$workload,VDD]} \
      ${drop_pct[$workload,VDD]} ${drop_mv[$workload,VSS]} ${drop_pct[$workload,VSS]}
  done
  echo
  for note in "${estimates[@]}"; do
    echo "estimate: $note"
  done
  if [ "$verdict" = PASS ]; then
    echo "IR PASS"
  else
    echo "IR FAIL: $(IFS=';'; echo "${reasons[*]}" | sed 's/;/; /g')"
  fi
} > "$SUMMARY"
cat "$SUMMARY"
[ "$verdict" = PASS ]
