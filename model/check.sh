#!/usr/bin/env bash
# ============================================================================
# check.sh
# Build and run the Murphi models and their mutants
# ============================================================================
set -u

build=${1:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}
here=$(cd "$(dirname "$0")" && pwd)
failed=0
passed=0

# tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL model: $tool not found, no model was checked"
    [ "$tool" = rumur ] && echo "  install it with: apt-get install rumur"
    exit 1
  fi
done
mkdir -p "$build"

# run NAME MODEL EXPECT EDIT [RUMUR OPTIONS]
# EXPECT is pass, fail, or fail:TEXT where TEXT must be in the error found.
# A mutant must stop on an error trace or a failed liveness property. A
# time-out or a build failure never counts as the expected result.
run() {
  local name=$1 model=$2 expect=${3%%:*} reason= edit=$4
  [ "$3" != "$expect" ] && reason=${3#*:}
  shift 4
  local src=$build/$name.m log=$build/$name.log
  sed -e "$edit" "$here/$model" > "$src"
  if [ -n "$edit" ] && cmp -s "$src" "$here/$model"; then
    echo "FAIL $name: edit did not apply"
    failed=$((failed + 1)); return
  fi
  if ! rumur --threads "$threads" --pack-state off "$@" "$src" -o "$build/$name.c" \
         > "$build/$name.rumur.log" 2>&1 ||
     ! cc -O3 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
         > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: verifier did not build"
    failed=$((failed + 1)); return
  fi
  local start=$SECONDS rc=0
  timeout "$limit" "$build/$name" > "$log" 2>&1 || rc=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)
  if [ "$rc" -eq 124 ]; then
    echo "FAIL $name: ran past ${limit} s"
    failed=$((failed + 1)); return
  fi
  local why=
  if grep -q 'error trace for' "$log"; then
    why=$(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  elif grep -q 'liveness property .* violated' "$log"; then
    why=$(grep -o 'liveness property .* violated' "$log" | head -1)
  fi
  if [ "$expect" = pass ] && [ "$rc" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "PASS $name: $states, ${took} s"
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ "$rc" -eq 1 ] && [ -n "$why" ] &&
       { [ -z "$reason" ] || [[ "$why" == *"$reason"* ]]; }; then
    echo "PASS $name: caught ($why), $states, ${took} s"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected $3, exit $rc${why:+ ($why)}, see $log"
    failed=$((failed + 1))
  fi
}

# message protocol
run protocol                llc_protocol.m pass ''
run protocol_mem_unordered  llc_protocol.m fail 's/^  MEM_IN_ORDER    : true;/  MEM_IN_ORDER    : false;/'
run protocol_victim_free    llc_protocol.m fail 's/^  VICTIM_BUSY     : true;/  VICTIM_BUSY     : false;/'
run protocol_getm_group     llc_protocol.m fail 's/^  GETM_FAST_GROUP : false;/  GETM_FAST_GROUP : true;/'

# ring credits, every stop in any order
plain='s/^  SLICE_STOP   : true;/  SLICE_STOP   : false;/'
run ring_any_order          llc_ring.m     pass "$plain"                                            --deadlock-detection stuck
run ring_one_slot           llc_ring.m     fail "$plain; s/^  INJECT_SLOTS : 2;/  INJECT_SLOTS : 1;/" --deadlock-detection stuck

# slice stop on the open ring: rule, order and bound
bound='watched message past its bound'
run ring_open               llc_ring.m     pass ''                                                                --deadlock-detection off
run ring_order_v11          llc_ring.m     "fail:$bound" 's/^  RELEASE      : 13;/  RELEASE      : 11;/'       --deadlock-detection off
run ring_rule_v12           llc_ring.m     "fail:$bound" 's/^  RELEASE      : 13;/  RELEASE      : 12;/'       --deadlock-detection off
run ring_bound_v12          llc_ring.m     "fail:$bound" 's/^  STRETCH_LOCK : 2;/  STRETCH_LOCK : 0;/; s/^  HEAD_COUNTED : true;/  HEAD_COUNTED : false;/' --deadlock-detection off
run ring_hold_kept          llc_ring.m     fail          's/^  HOLD_CLEAR   : true;/  HOLD_CLEAR   : false;/'    --deadlock-detection off
run ring_count_kept         llc_ring.m     fail          's/^  COUNT_CLEAR  : true;/  COUNT_CLEAR  : false;/'   --deadlock-detection off
run ring_hold_long          llc_ring.m     "fail:held head released once the hold has run" \
                                                         's/^  ARBITER_HOLD : AGE_HOLD;/  ARBITER_HOLD : AGE_HOLD + 1;/' --deadlock-detection off

# slice stop on the closed ring: deadlock
closed='s/^  OPEN_RING    : true;/  OPEN_RING    : false;/'
run ring_closed             llc_ring.m     pass               "$closed"                                        --deadlock-detection off
run ring_hold_uncapped      llc_ring.m     "fail:liveness"    "$closed; s/^  HOLD_CAP     : true;/  HOLD_CAP     : false;/" --deadlock-detection off

# tag pipeline
run pipeline                llc_pipeline.m pass ''
run pipeline_bypass_compare llc_pipeline.m fail 's/^  BYPASS_STAGE_ARRAY : true;/  BYPASS_STAGE_ARRAY : false;/'
run pipeline_bypass_any_set llc_pipeline.m fail 's/^  BYPASS_MATCH_SET   : true;/  BYPASS_MATCH_SET   : false;/'
run pipeline_back_to_back   llc_pipeline.m fail 's/^  LOOKUP_GAP    : 2;/  LOOKUP_GAP    : 1;/'

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
