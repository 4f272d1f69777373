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
mkdir -p "$build"
failed=0
passed=0

# run NAME MODEL EXPECT SED [RUMUR OPTIONS]
# EXPECT is pass or fail. A mutant must stop on an error trace, a time-out
# or a build failure never counts as the expected result.
run() {
  local name=$1 model=$2 expect=$3 edit=$4
  shift 4
  local src=$build/$name.m log=$build/$name.log
  sed -e "$edit" "$here/$model" > "$src"
  if [ -n "$edit" ] && cmp -s "$src" "$here/$model"; then
    echo "FAIL $name: mutant edit did not apply"
    failed=$((failed + 1)); return
  fi
  if ! rumur --threads "$threads" "$@" "$src" -o "$build/$name.c" > "$build/$name.rumur.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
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
  if [ "$expect" = pass ] && [ "$rc" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "PASS $name: $states, ${took} s"
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ "$rc" -eq 1 ] && grep -q 'error trace' "$log"; then
    local why
    why=$(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//')
    echo "PASS $name: caught ($why), $states, ${took} s"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected $expect, exit $rc, see $log"
    failed=$((failed + 1))
  fi
}

# message protocol
run protocol                llc_protocol.m pass ''
run protocol_mem_unordered  llc_protocol.m fail 's/^  MEM_IN_ORDER    : true;/  MEM_IN_ORDER    : false;/'
run protocol_victim_free    llc_protocol.m fail 's/^  VICTIM_BUSY     : true;/  VICTIM_BUSY     : false;/'
run protocol_getm_group     llc_protocol.m fail 's/^  GETM_FAST_GROUP : false;/  GETM_FAST_GROUP : true;/'

# ring credits, every stop in any order
run ring_any_order          llc_ring.m     pass 's/^  SLICE_STOP   : true;/  SLICE_STOP   : false;/'   --deadlock-detection stuck
run ring_one_slot           llc_ring.m     fail 's/^  SLICE_STOP   : true;/  SLICE_STOP   : false;/; s/^  INJECT_SLOTS : 2;/  INJECT_SLOTS : 1;/'   --deadlock-detection stuck

# slice stop output order
run ring                    llc_ring.m     pass ''                                                     --deadlock-detection stuck
run ring_order_v11          llc_ring.m     fail 's/^  AGE_RULE     : true;/  AGE_RULE     : false;/'   --deadlock-detection stuck
run ring_hold_uncapped      llc_ring.m     fail 's/^  HOLD_CAP     : true;/  HOLD_CAP     : false;/'   --deadlock-detection stuck
run ring_hold_kept          llc_ring.m     fail 's/^  HOLD_CLEAR   : true;/  HOLD_CLEAR   : false;/'   --deadlock-detection stuck
run ring_count_kept         llc_ring.m     fail 's/^  COUNT_CLEAR  : true;/  COUNT_CLEAR  : false;/'  --deadlock-detection stuck
run ring_hold_long          llc_ring.m     fail 's/^  AGE_HOLD     : 1;/  AGE_HOLD     : 2;/'         --deadlock-detection stuck

# tag pipeline
run pipeline                llc_pipeline.m pass ''
run pipeline_bypass_compare llc_pipeline.m fail 's/^  BYPASS_STAGE_ARRAY : true;/  BYPASS_STAGE_ARRAY : false;/'
run pipeline_bypass_any_set llc_pipeline.m fail 's/^  BYPASS_MATCH_SET   : true;/  BYPASS_MATCH_SET   : false;/'
run pipeline_back_to_back   llc_pipeline.m fail 's/^  LOOKUP_GAP    : 2;/  LOOKUP_GAP    : 1;/'

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
