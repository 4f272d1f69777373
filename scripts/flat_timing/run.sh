#!/usr/bin/env bash
# ============================================================================
# run.sh
# Flat timing of both levels in every bank context
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

: "${PNR:?name the router command in PNR, as make flat-timing does}"
build=${TARGETS_BUILD:-build}
export FLAT_WORK=$build/targets/flat_timing
export FLAT_REPORT=$build/flat_timing/report.txt
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$FLAT_WORK" "$(dirname "$FLAT_REPORT")"
rm -f "$FLAT_WORK"/*.source "$FLAT_WORK"/*.txt "$FLAT_REPORT"

router() {
  local log=$1
  shift
  $PNR -no_init -no_splash -threads "${PNR_THREADS:-4}" -exit "$@" > "$log" 2>&1
}

# Netlist and parasitics of each level
for level in llc_bank llc_slice; do
  log=$FLAT_WORK/prepare_$level.log
  if ! LEVEL=$level router "$log" scripts/flat_timing/prepare.tcl; then
    grep '^flat_timing:' "$log"
    echo "flat_timing: $level could not be read, see $log: FAIL"
    exit 1
  fi
  grep '^flat_timing:' "$log"
done

# One session for each mode and corner, because a generated clock's latency
# mixes corners in a session that holds two
for mode in func shift; do
  for corner in SS FF; do
    log=$FLAT_WORK/${mode}_$corner.log
    if ! MODE=$mode CORNER=$corner router "$log" scripts/flat_timing/flat_timing.tcl; then
      grep -E '^(Error|\[ERROR)' "$log" | head -5
      echo "flat_timing: the $mode session at $corner failed, see $log: FAIL"
      exit 1
    fi
  done
done

tclsh scripts/flat_timing/report.tcl
