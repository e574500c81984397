#!/usr/bin/env bash
# Clock tree check

set -u -o pipefail

cd "$(dirname "$0")/.." || exit 1

ODB=build/flow/results/asap7/estoril_rrt/base/4_cts.odb
OUT=build/clocks
SLEW_LIMIT=60
LEAD=50
MACROS=14
PARASITICS=placement
JOBS=3
FREE_SCAN_EN=1
MODES="func shift"
RUN_SECONDS=${CLOCKS_TIMEOUT:-900}
declare -A SPEF=()

fail() {
  echo "check_clocks: CLOCKS FAIL: $*"
  exit 1
}

usage() {
  cat << 'EOF'
usage: scripts/check_clocks.sh [options]
  --odb FILE                 database to check (default the flow's 4_cts.odb)
  --out DIR                  folder for reports and summary.txt (default build/clocks)
  --slew-limit PS            clock pin slew limit at typical (default 60)
  --lead PS                  least macro clock lead at fast (default 50)
  --spef CORNER=FILE         parasitics of one corner (slow, fast or typical), repeatable
  --parasitics placement|global_routing
                             estimate where no SPEF is given (default placement)
  --jobs N                   openroad sessions at a time, one thread each (default 3)
  --mode func|shift          check one mode only (default both)
  --hold-scan-en             keep shift mode's case analysis on scan_en for the clock figures,
                             so that OpenSTA leaves the gated registers unclocked (the check's own test)
EOF
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --odb) ODB=${2:?}; shift 2 ;;
    --out) OUT=${2:?}; shift 2 ;;
    --slew-limit) SLEW_LIMIT=${2:?}; shift 2 ;;
    --lead) LEAD=${2:?}; shift 2 ;;
    --spef) SPEF[${2%%=*}]=${2#*=}; shift 2 ;;
    --parasitics) PARASITICS=${2:?}; shift 2 ;;
    --jobs) JOBS=${2:?}; shift 2 ;;
    --hold-scan-en) FREE_SCAN_EN=0; shift ;;
    --mode) MODES=${2:?}; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
for number in "$SLEW_LIMIT" "$LEAD"; do
  [[ $number =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "not a number of picoseconds: $number"
done
[[ $JOBS =~ ^[1-3]$ ]] || fail "--jobs must be 1 to 3"
case "$MODES" in
  "func shift"|func|shift) ;;
  *) fail "unknown --mode $MODES" ;;
esac
case "$PARASITICS" in
  placement|global_routing) ;;
  *) fail "unknown --parasitics $PARASITICS" ;;
esac
for corner in "${!SPEF[@]}"; do
  case "$corner" in
    slow|fast|typical) [ -f "${SPEF[$corner]}" ] || fail "missing SPEF ${SPEF[$corner]}" ;;
    *) fail "unknown corner $corner in --spef" ;;
  esac
done

# Find the tools and inputs
command -v openroad > /dev/null || fail "openroad not found on PATH"
command -v timeout > /dev/null || fail "timeout not found on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ] || fail "no ASAP7 Liberty under $FLOW_HOME"
[ -f "$ODB" ] || fail "missing database $ODB"
for file in constraints/func.sdc constraints/shift.sdc constraints/flow.sdc /opt/signoff/sdc.tcl; do
  [ -f "$file" ] || fail "missing $file"
done

# Copy the database, so a flow run that rewrites it meanwhile changes nothing
mkdir -p "$OUT" || fail "cannot create $OUT"
rm -f "$OUT/summary.txt"
cp "$ODB" "$OUT/checked.odb" || fail "cannot copy $ODB"
echo "check_clocks: $ODB ($(date -r "$ODB" '+%Y-%m-%d %H:%M'))"
echo "check_clocks: slew limit $SLEW_LIMIT ps at typical, macro lead $LEAD ps at fast"

# Run one session for each mode and corner
run_session() {
  local mode=$1 corner=$2
  local dir=$OUT/${mode}_$corner
  rm -rf "$dir"
  mkdir -p "$dir"
  # Shift mode holds scan_en, and with it every clock gate's SE pin, at 1
  local free=""
  if [ "$mode" = shift ] && [ "$FREE_SCAN_EN" = 1 ]; then
    free=scan_en
  fi
  CLOCKS_ODB=$OUT/checked.odb CLOCKS_SDC=constraints/$mode.sdc CLOCKS_MODE=$mode CLOCKS_CORNER=$corner \
    CLOCKS_OUT=$dir CLOCKS_SLEW_LIMIT_PS=$SLEW_LIMIT CLOCKS_LEAD_PS=$LEAD CLOCKS_MACROS=$MACROS \
    CLOCKS_PARASITICS=$PARASITICS CLOCKS_SPEF=${SPEF[$corner]:-} CLOCKS_FREE_PORTS=$free \
    timeout "$RUN_SECONDS" openroad -exit -no_init -threads 1 scripts/check_clocks.tcl > "$dir/run.log" 2>&1
  local status=$?
  echo "check_clocks: $mode $corner finished (exit $status, log $dir/run.log)"
}
sessions=()
for mode in $MODES; do
  for corner in slow fast typical; do
    sessions+=("$mode $corner")
  done
done
running=0
for session in "${sessions[@]}"; do
  echo "check_clocks: starting ${session/ / at }"
  # shellcheck disable=SC2086
  run_session $session &
  running=$((running + 1))
  if [ "$running" -ge "$JOBS" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Collect the rows and failures
# A session without its closing line, or with a line that is not understood,
# counts as a failure, so a crash or time-out never reads as a pass.
reasons=()
rows=()
details=()
groups=()
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  result=$OUT/${mode}_$corner/result.txt
  log=$OUT/${mode}_$corner/run.log
  if [ ! -f "$result" ] || [ "$(tail -n 1 "$result")" != "END" ]; then
    reasons+=("$mode $corner did not finish: $(grep -m 1 -E 'Error|ERROR' "$log" 2>/dev/null || tail -n 1 "$log" 2>/dev/null)")
    continue
  fi
  found=0
  grouped=0
  while read -r kind rest; do
    case "$kind" in
      ROW) rows+=("$rest"); found=$((found + 1)) ;;
      WORST|KINDS|PARASITICS|FREED) details+=("$kind $rest") ;;
      GROUP) groups+=("$rest"); grouped=$((grouped + 1)) ;;
      FAIL) reasons+=("$rest") ;;
      END) ;;
      *) reasons+=("$mode $corner: unread line in $result: $kind $rest") ;;
    esac
  done < "$result"
  [ "$found" -eq 2 ] || reasons+=("$mode $corner: $found clock rows in $result, 2 expected")
  [ "$grouped" -eq 5 ] || reasons+=("$mode $corner: $grouped register group rows in $result, 5 expected")
done

# Write the summary
{
  echo "Clock tree figures of $ODB"
  echo "Slew limit $SLEW_LIMIT ps at typical (the SDC's max_transition elsewhere), macro lead at least $LEAD ps at fast."
  echo "Latencies are in ps, midway between early and late arrival. Skew is the spread among registers."
  echo "Lead is the smallest of (mean register latency - macro clock pin latency), budget is the SDC's mean arrival."
  echo
  printf "%-6s %-8s %-9s %6s %7s %7s %5s %7s %7s %7s %6s %7s %7s %7s %7s %7s\n" \
    mode corner clock pins slew limit over reg_min reg_mean reg_max skew mac_min mac_mean mac_max lead budget
  for row in "${rows[@]}"; do
    # shellcheck disable=SC2086
    printf "%-6s %-8s %-9s %6s %7s %7s %5s %7s %7s %7s %6s %7s %7s %7s %7s %7s\n" $row
  done
  echo
  echo "Register groups of the clock arrival plan: arrival in ps from the mean of all registers."
  echo "'other' is the tree's own registers; its spread is the register skew outside the planned offsets."
  printf "%-6s %-8s %-10s %5s %8s %9s %8s %7s  %s\n" mode corner group regs mean earliest latest spread plan_at_FF
  for group in "${groups[@]}"; do
    read -r g_mode g_corner g_name g_count _ g_mean _ g_low _ g_high _ g_spread _ g_plan <<< "$group"
    printf "%-6s %-8s %-10s %5s %8s %9s %8s %7s  %s\n" "$g_mode" "$g_corner" "$g_name" "$g_count" "$g_mean" "$g_low" \
      "$g_high" "$g_spread" "${g_plan//_/ }"
  done
  echo
  for detail in "${details[@]}"; do
    echo "$detail"
  done
  echo
  if [ "${#reasons[@]}" -eq 0 ]; then
    echo "CLOCKS PASS"
  else
    echo "CLOCKS FAIL: ${#reasons[@]} reasons"
    for reason in "${reasons[@]}"; do
      echo "  $reason"
    done
  fi
} > "$OUT/summary.txt"
cat "$OUT/summary.txt"
[ "${#reasons[@]}" -eq 0 ]
