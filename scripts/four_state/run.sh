#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state reset simulation of the slice RTL
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

: "${SIM:?name the simulator command in SIM, as make four-state does}"
build=${TARGETS_BUILD:-build}
work=$build/targets/four_state
mkdir -p "$work"

# FOUR_STATE_RTL names another copy of the RTL, such as one with a fault
rtl=${FOUR_STATE_RTL:-rtl}
{
  echo "$rtl/llc_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/llc_pkg\.sv$'
  ls models/*.sv
  echo tb/kit_cells.sv
  echo scripts/four_state/llc_four_state_tb.sv
} > "$work/files.f"

$SIM -f "$work/files.f" --top llc_four_state_tb > "$work/sim.log" 2>&1
status=$?
grep '^four_state:' "$work/sim.log" | head -12

if [ $status -eq 0 ] && grep -qx 'four_state: PASS' "$work/sim.log"; then
  echo "four_state: no control output unknown after reset, RTL in $rtl: PASS"
  exit 0
fi
echo "four_state: exit status $status, see $work/sim.log: FAIL"
exit 1
