#!/bin/sh
# ============================================================================
# run_models.sh : build and check the pair tracker models
# ============================================================================

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-$model_dir/../build/model}
time_limit=300
passed=0
failed=0

mkdir -p "$build_dir" || exit 1

# ----------------------------------------------------------------------------
# Build and run one model
# ----------------------------------------------------------------------------

# run NAME SOURCE [RUMUR_OPTION...]; leaves the exit code in status
run() {
  name=$1
  source=$2
  shift 2
  status=1
  if ! rumur "$@" --output "$build_dir/$name.c" "$source" > "$build_dir/$name.build.log" 2>&1; then
    echo "$name: rumur failed, see $build_dir/$name.build.log"
    return
  fi
  if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >> "$build_dir/$name.build.log" 2>&1; then
    echo "$name: C build failed, see $build_dir/$name.build.log"
    return
  fi
  start=$(date +%s)
  timeout "$time_limit" "$build_dir/$name" > "$build_dir/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 124 ]; then
    echo "$name: timed out after $time_limit s"
  fi
  states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$build_dir/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  echo "$name: exit $status in $seconds s, $states"
}

# copy SOURCE NAME CONSTANT...; writes NAME.m with each CONSTANT switched,
# ALLOCATE_IN_TURN on and every other one off
copy() {
  source=$1
  name=$2
  shift 2
  cp "$source" "$build_dir/$name.m"
  for constant in "$@"; do
    from=true
    to=false
    if [ "$constant" = ALLOCATE_IN_TURN ]; then
      from=false
      to=true
    fi
    sed -i "s/^\(  $constant *:\) $from;/\1 $to;/" "$build_dir/$name.m"
    if ! grep -q "^  $constant *: $to;" "$build_dir/$name.m"; then
      echo "$name: no constant $constant in $source"
      return 1
    fi
  done
}

check_model() {
  name=$1
  run "$name" "$model_dir/$name.m"
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build_dir/$name.log"; then
    passed=$((passed + 1))
  else
    grep -A 2 'error trace for' "$build_dir/$name.log" | sed -n 3p
    grep 'not hit' "$build_dir/$name.log"
    failed=$((failed + 1))
  fi
}

# expect_failure MODEL MESSAGE CONSTANT...
expect_failure() {
  model=$1
  message=$2
  shift 2
  name=$(echo "${model}_$*" | tr 'A-Z ' 'a-z_')
  status=1
  if copy "$model_dir/$model.m" "$name" "$@"; then
    run "$name" "$build_dir/$name.m" --threads 1
  fi
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -A 2 'error trace for' "$build_dir/$name.log" | grep -q "$message"; then
    echo "$name: fails as expected: $message"
    passed=$((passed + 1))
  else
    echo "$name: did not fail with: $message"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

check_model vls_messages
check_model vls_pipeline

# ----------------------------------------------------------------------------
# Rejected rules
# ----------------------------------------------------------------------------

# With --counterexamples, a copy of the model without each rejected rule must
# fail with its message. One thread gives the shortest trace.
if [ "${1:-}" = --counterexamples ]; then
  expect_failure vls_messages "command tag is still in use"                  RETIRE_AT_WDONE
  expect_failure vls_messages "halves of mixed formats or of different"      RETIRE_AT_WDONE ALLOCATE_IN_TURN
  expect_failure vls_messages "command tag is still in use"                  BOUNDARY_AT_WDONE
  expect_failure vls_messages "halves of mixed formats or of different"      BOUNDARY_AT_WDONE ALLOCATE_IN_TURN
  expect_failure vls_messages "pass-through read saw a paired line"          DRAIN_FROM_LOOKUP
  expect_failure vls_messages "halves of mixed formats or of different"      DRAIN_UNTIL_WDONE
  expect_failure vls_pipeline "two writes on the holding-buffer write port"  FIRST_HALF_YIELDS
  expect_failure vls_pipeline "two lane bookings of one port cycle"          BOOK_ENCODER_WRITES
  expect_failure vls_pipeline "two reads on the holding-buffer read port"    BOOK_MERGE_READ
  expect_failure vls_pipeline "response queue overflow"                      RESERVE_PASS_READ
  expect_failure vls_pipeline "skid overflow"                                RD_READY_AHEAD
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
