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

# Verifier threads of the specified models, all cores when empty
threads=${MODEL_THREADS:-}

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

# copy SOURCE NAME SETTING...; writes NAME.m with each setting applied. A
# CONSTANT alone is switched, ALLOCATE_IN_TURN on and every other one off,
# and CONSTANT=VALUE sets a number.
copy() {
  source=$1
  name=$2
  shift 2
  cp "$source" "$build_dir/$name.m"
  for setting in "$@"; do
    constant=${setting%%=*}
    from='true'
    to=true
    case "$setting" in
      *=*)              from='[0-9]*'; to=${setting#*=} ;;
      ALLOCATE_IN_TURN) from=false ;;
      *)                to=false ;;
    esac
    sed -i "s/^\(  $constant *:\) $from;/\1 $to;/" "$build_dir/$name.m"
    if ! grep -q "^  $constant *: $to;" "$build_dir/$name.m"; then
      echo "$name: no constant $constant in $source"
      return 1
    fi
  done
}

# Unpacked states run the message model about a fifth faster, in 3.9 GB
# instead of 3.2 GB.
check_model() {
  name=$1
  run "$name" "$model_dir/$name.m" --pack-state off ${threads:+--threads "$threads"}
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build_dir/$name.log"; then
    passed=$((passed + 1))
  else
    grep -A 2 'error trace for' "$build_dir/$name.log" | sed -n 3p
    grep 'not hit' "$build_dir/$name.log"
    failed=$((failed + 1))
  fi
}

# expect_failure MODEL THREADS MESSAGE SETTING...
expect_failure() {
  model=$1
  verifier_threads=$2
  message=$3
  shift 3
  name=$(echo "${model}_$*" | tr 'A-Z =' 'a-z__')
  status=1
  if copy "$model_dir/$model.m" "$name" "$@"; then
    run "$name" "$build_dir/$name.m" --threads "$verifier_threads"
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
# fail with its message. One thread gives the shortest trace. The rules of the
# drain and of retirement are checked without resets and flagged reads, which
# would otherwise reach the same faults through a restarted conversion or a
# torn paired write. The stale-write case lies deep, so it runs on four
# threads without flagged reads and without resets in a paired write, whose
# kept writes would break the row in the same way.
if [ "${1:-}" = --counterexamples ]; then
  plain="CORE_RESETS=0 WRITE_RESETS=0 READ_FLAGS=0"
  expect_failure vls_messages 1 "command tag is still in use"                  RETIRE_AT_WDONE $plain
  expect_failure vls_messages 1 "halves of mixed formats or of different"      RETIRE_AT_WDONE ALLOCATE_IN_TURN $plain
  expect_failure vls_messages 1 "command tag is still in use"                  BOUNDARY_AT_WDONE $plain
  expect_failure vls_messages 1 "halves of mixed formats or of different"      BOUNDARY_AT_WDONE ALLOCATE_IN_TURN $plain
  expect_failure vls_messages 1 "pass-through read saw a paired line"          DRAIN_FROM_LOOKUP $plain
  expect_failure vls_messages 1 "halves of mixed formats or of different"      DRAIN_UNTIL_WDONE $plain
  expect_failure vls_messages 1 "map entries match the lines in the DRAM"      MARK_BEFORE_WRITE
  expect_failure vls_messages 1 "the two entries differ only while one is"     UNMARKED_FIRST
  expect_failure vls_messages 4 "a converted row holds a clean pair"           STALE_DROPPED WRITE_RESETS=0 READ_FLAGS=0
  expect_failure vls_messages 1 "the row decodes clean after a reset in a"     REWRITE_MARKED
  expect_failure vls_pipeline 1 "two writes on the holding-buffer write port"  FIRST_HALF_YIELDS
  expect_failure vls_pipeline 1 "two lane bookings of one port cycle"          BOOK_ENCODER_WRITES
  expect_failure vls_pipeline 1 "two reads on the holding-buffer read port"    BOOK_MERGE_READ
  expect_failure vls_pipeline 1 "response queue overflow"                      RESERVE_PASS_READ
  expect_failure vls_pipeline 1 "skid overflow"                                RD_READY_AHEAD
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
