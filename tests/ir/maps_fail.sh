#!/usr/bin/env bash
# Bad voltage files must stop the drop maps

set -u -o pipefail

cd "$(dirname "$0")/../.." || exit 1

if [ $# -lt 4 ]; then
  echo "usage: tests/ir/maps_fail.sh VIRUS_RUN SUSTAINED_RUN OUT MAPS_COMMAND..."
  exit 2
fi
virus=$1
sustained=$2
out=$3
shift 3
command=("$@")

fail() {
  echo "maps-fail: FAIL: $*"
  exit 1
}

for run in "$virus" "$sustained"; do
  for file in report.json power/instances.tsv layout/final.def layout/final.v \
              ir/VDD.voltage.csv ir/VSS.voltage.csv ir/VDD.current.csv ir/VSS.current.csv; do
    [ -f "$run/$file" ] || fail "no $run/$file: make ir-runs first"
  done
done

# Mirror both runs with links, then damage one file
mirror() {
  local case_dir=$1
  rm -rf "$case_dir"
  for workload in virus sustained; do
    local source
    [ "$workload" = virus ] && source=$virus || source=$sustained
    source=$(realpath "$source")
    mkdir -p "$case_dir/$workload/ir"
    for item in report.json power layout; do
      ln -s "$source/$item" "$case_dir/$workload/$item"
    done
    for net in VDD VSS; do
      ln -s "$source/ir/$net.voltage.csv" "$case_dir/$workload/ir/$net.voltage.csv"
      ln -s "$source/ir/$net.current.csv" "$case_dir/$workload/ir/$net.current.csv"
    done
  done
}

# Run the maps on one damaged copy and expect its own message
expect() {
  local name=$1 message=$2
  local case_dir=$out/$name
  echo "maps-fail: $name"
  if "${command[@]}" --virus "$case_dir/virus" --sustained "$case_dir/sustained" \
      --run "maps-fail $name" --out "$case_dir/maps" > "$case_dir/log.txt" 2>&1; then
    fail "$name: the maps were drawn"
  fi
  grep -q -- "$message" "$case_dir/log.txt" || { tail -n 3 "$case_dir/log.txt"; fail "$name: stopped for another reason"; }
  if ls "$case_dir/maps"/*.png "$case_dir/maps/summary.txt" > /dev/null 2>&1; then
    fail "$name: a map or table was written before the stop"
  fi
  echo "maps-fail: $name refused: $(grep 'ir_map: FAIL' "$case_dir/log.txt")"
}

mirror "$out/truncated"
rm "$out/truncated/virus/ir/VDD.voltage.csv"
cp tests/cases/ir_voltage_truncated.csv "$out/truncated/virus/ir/VDD.voltage.csv"
expect truncated "virus/ir/VDD.voltage.csv:4: 4 fields where 6 are expected"

mirror "$out/bad_number"
rm "$out/bad_number/virus/ir/VDD.voltage.csv"
cp tests/cases/ir_voltage_bad_number.csv "$out/bad_number/virus/ir/VDD.voltage.csv"
expect bad_number "virus/ir/VDD.voltage.csv:4: unreadable number"

mirror "$out/missing"
rm "$out/missing/sustained/ir/VSS.voltage.csv"
expect missing "sustained/ir/VSS.voltage.csv is missing"

mirror "$out/current"
rm "$out/current/sustained/ir/VSS.current.csv"
cp tests/cases/ir_current_truncated.csv "$out/current/sustained/ir/VSS.current.csv"
expect current "sustained/ir/VSS.current.csv:4: 6 fields where 7 are expected"

# The sustained run's VDD file in place of the virus run's
mirror "$out/stale"
ln -sf "$(realpath "$sustained")/ir/VDD.voltage.csv" "$out/stale/virus/ir/VDD.voltage.csv"
expect stale "virus/ir/VDD.voltage.csv: worst drop .* differs from the report's"

echo "maps-fail: every bad input was refused, as it must be"
