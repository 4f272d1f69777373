#!/usr/bin/env bash
# ============================================================================
# run.sh
# Every target check, one verdict line each
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

: "${PNR:?name the router command in PNR, as make targets does}"
: "${SIM:?name the simulator command in SIM, as make targets does}"
build=${TARGETS_BUILD:-build}
logs=$build/targets/logs
mkdir -p "$logs"

router() {
  $PNR -no_init -no_splash -threads "${PNR_THREADS:-4}" -exit "$@"
}

# Name and command of each check, in order. Clock insertion and skew read
# the flat timing run, so they follow it.
checks=(
  "utilization router scripts/targets/utilization.tcl"
  "channels    router scripts/targets/channels.tcl"
  "slvt        tclsh  scripts/targets/slvt.tcl"
  "buffers     tclsh  scripts/targets/buffers.tcl"
  "ir_drop     tclsh  scripts/targets/ir_drop.tcl"
  "power       scripts/power/slice_power.sh"
  "flat_timing scripts/flat_timing/run.sh"
  "clock_tree  tclsh  scripts/targets/clock_tree.tcl"
  "four_state  scripts/four_state/run.sh"
)
only=${TARGETS_ONLY:-}

passed=0
failed=0
for entry in "${checks[@]}"; do
  read -r name command <<< "$entry"
  if [ -n "$only" ] && [[ " $only " != *" $name "* ]]; then
    continue
  fi
  log=$logs/$name.log
  $command > "$log" 2>&1
  status=$?

  # A check passes only with exit status 0 and its own PASS line
  line=$(grep "^$name: " "$log" | tail -1)
  text=${line#"$name: "}
  if [ $status -eq 0 ] && [[ $line == *": PASS" ]]; then
    passed=$((passed + 1))
    printf 'PASS  %-12s %s\n' "$name" "${text%: PASS}"
  else
    failed=$((failed + 1))
    text=${text%: FAIL}
    printf 'FAIL  %-12s %s\n' "$name" "${text:-no verdict, exit status $status, see $log}"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
