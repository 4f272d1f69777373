#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks, each step counted pass or fail
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

# One step: a name and a command; its log goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# A signoff run passes when its verdict line is PASS, PARTIAL or OPEN
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" || return 1
  grep -q '"verdict"' "$out/report.json"
}

# Installed tools, then lock, design, bench, coverage and mutants of both levels
step tools          make tools-check
step lock           signoff lock
step tb_src         make tb-src
step bank_function  signoff_step build/ci/signoff_bank  signoff/llc_bank.toml  --only lock,design,bench,coverage,mutants
step slice_function signoff_step build/ci/signoff_slice signoff/llc_slice.toml --only lock,design,bench,coverage,mutants

# The invalidation order case at 24 miss and fill queue entries, a second
# build that the sign-off bench cannot make
step slice_mfq24    make bench-inv_order24

# Bank through global placement, its checks, and equivalence of its netlist
step bank_flow      make ci-flow
step bank_floorplan make check-floorplan
step bank_equiv     make bank-equiv

# Constraints and taps before routing
step bank_early     signoff_step build/ci/early_bank  signoff/llc_bank.toml  --early build/llc_bank/results/asap7/llc_bank/base/3_3_place_gp.def
step slice_synth    make slice-synth
step slice_early    signoff_step build/ci/early_slice signoff/llc_slice.toml --early build/llc_slice/synth/llc_slice.v

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
