#!/usr/bin/env bash
# ============================================================================
# slice_power.sh
# Slice power at TT under the top's workload
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

: "${PNR:?name the router command in PNR, as make targets does}"
: "${SIM:?name the simulator command in SIM, as make targets does}"
build=${TARGETS_BUILD:-build}
work=$build/targets/power
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.v "$work"/*.f "$work"/*.vcd "$work"/*.txt "$work"/*.tsv

fail() {
  echo "power: $*: FAIL"
  exit 1
}

# Sign-off layouts of both levels and the limit
top_results=$build/llc_slice/results/asap7/llc_slice/eco
bank_results=$build/llc_bank/results/asap7/llc_bank/eco
for file in "$top_results"/6_final.v "$top_results"/6_final_rc.spef \
            "$bank_results"/6_final.v "$bank_results"/6_final_rc.spef scripts/power/limit.txt; do
  [ -s "$file" ] || fail "no $file"
done

# A layout older than the key of its make stage is left from an earlier run,
# and parasitics older than their netlist belong to an earlier layout
for entry in "llc_slice eco $top_results" "llc_bank eco $bank_results"; do
  read -r level stage results <<< "$entry"
  key=$build/$level/keys/$stage.key
  if [ -e "$key" ] && [ "$key" -nt "$results"/6_final.v ]; then
    fail "$results/6_final.v is older than its stage key $key"
  fi
  if [ "$results"/6_final.v -nt "$results"/6_final_rc.spef ]; then
    fail "$results/6_final_rc.spef is older than its netlist"
  fi
done

limit=$(grep -v '^#' scripts/power/limit.txt | awk 'NF {print $1; exit}')
[[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no limit in mW in scripts/power/limit.txt"

# ----------------------------------------------------------------------------
# Gate-level workload run
# ----------------------------------------------------------------------------

# The kit's cell models come in one flavour, which stands in for the others
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$top_results"/6_final.v > "$work"/llc_slice.v
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$bank_results"/6_final.v > "$work"/llc_bank.v
{
  echo "$work"/llc_slice.v
  echo "$work"/llc_bank.v
  ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/*.v | grep -v '/dff\.v$'
  ls models/*.sv
  for file in llc_tb_pkg llc_tb_model llc_tb_agents llc_tb; do
    echo tb/$file.sv
  done
  echo scripts/power/slice_activity.sv
} > "$work"/files.f

start=$SECONDS
$SIM -f "$work"/files.f --top llc_tb +test=workload +period_ns=0.937 \
  +activity_file="$work"/workload.vcd > "$work"/sim.log 2>&1
status=$?
simulated=$((SECONDS - start))
grep -E '^(FIGURE|RUN|slice_activity)' "$work"/sim.log
if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$work"/sim.log; then
  fail "the workload run on the netlists did not pass, exit status $status, see $work/sim.log"
fi
grep -q '^slice_activity: dump from' "$work"/sim.log && [ -s "$work"/workload.vcd ] \
  || fail "the workload run wrote no activity, see $work/sim.log"

# ----------------------------------------------------------------------------
# Timer session
# ----------------------------------------------------------------------------

start=$SECONDS
POWER_WORK=$work POWER_LIMIT_MW=$limit POWER_VCD=$work/workload.vcd \
POWER_TOP_NETLIST=$top_results/6_final.v POWER_TOP_SPEF=$top_results/6_final_rc.spef \
POWER_BANK_NETLIST=$bank_results/6_final.v POWER_BANK_SPEF=$bank_results/6_final_rc.spef \
  $PNR -no_init -no_splash -threads "${PNR_THREADS:-4}" -exit scripts/power/slice_power.tcl \
  > "$work"/timer.log 2>&1
status=$?
timed=$((SECONDS - start))

if [ ! -s "$work"/report.txt ]; then
  grep -E '^(Error|\[ERROR|power:)' "$work"/timer.log | head -5
  fail "the timer session wrote no report, exit status $status, see $work/timer.log"
fi

verdict=$(tail -1 "$work"/report.txt)
[[ $verdict == "power: "* ]] || fail "the timer session ended without a verdict, exit status $status, see $work/timer.log"
head -n -1 "$work"/report.txt
echo "Run time: simulation $simulated s, timer session $timed s"
if [ $status -ne 0 ] && [[ $verdict == *": PASS" ]]; then
  fail "the timer session ended with exit status $status after its verdict, see $work/timer.log"
fi
echo "$verdict"
[[ $verdict == *": PASS" ]]
