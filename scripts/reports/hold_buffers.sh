#!/usr/bin/env bash
# ============================================================================
# hold_buffers.sh
# Hold buffers by end class and skew, both levels
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 2 ]; then
  echo "usage: scripts/reports/hold_buffers.sh BUILD WORK"
  exit 2
fi
build=$1
work=$2
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
corner=${CORNER:-FF}
timer=${TIMER:-openroad}
kit=$FLOW_HOME/platforms/asap7/lef
kit_lefs="$kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_L_1x_220121a.lef"
kit_lefs="$kit_lefs $kit/asap7sc7p5t_28_R_1x_220121a.lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef"
mkdir -p "$work"

# The bank's sign-off layout is that of its threshold recovery where the
# build has one, and its base layout otherwise. The top's is its ECO.
bank=$build/llc_bank/results/asap7/llc_bank
if [ -f "$bank/eco/6_final.def" ]; then
  bank_layout=$bank/eco
else
  bank_layout=$bank/base
fi
top_layout=$build/llc_slice/results/asap7/llc_slice/eco

status=0
for level in llc_bank llc_slice; do
  if [ $level = llc_bank ]; then
    layout=$bank_layout
    lefs="$kit_lefs $kit/fakeram_256x128.lef $kit/fakeram7_256x32.lef"
  else
    layout=$top_layout
    lefs="$kit_lefs $kit/fakeram7_128x64.lef $kit/fakeregfile_64x64.lef $build/llc_bank/views/llc_bank.lef"
  fi
  log=$work/hold_buffers_${level}_$corner.log
  LEVEL=$level CORNER=$corner DEF_FILE=$layout/6_final.def SPEF_FILE=$layout/6_final_rc.spef \
  LEF_FILES="$lefs" BANK_VIEWS=$build/llc_bank/views REPORT_WORK=$work \
  ENDS_FILE=$work/hold_ends_${level}_$corner.txt \
    $timer -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/reports/hold_buffers.tcl > "$log" 2>&1
  result=$?
  echo "hold_buffers: $level layout $layout"
  if [ $result -ne 0 ] || ! grep -q "^hold_buffers: $level .*total" "$log"; then
    grep -E '^(hold_buffers:|Error|\[ERROR)' "$log" | head -5
    echo "hold_buffers: the $level session at $corner failed with status $result, see $log: FAIL"
    status=1
    continue
  fi
  grep '^hold_buffers:' "$log"
done
exit $status
