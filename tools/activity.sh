#!/usr/bin/env bash
# ============================================================================
# activity.sh : one bench run in Poppy, with optional SAIF window
# ============================================================================

# tools/activity.sh FILES TOPS LOG [SAIF SCOPE FROM_NS TO_NS TICK_FS] -- PLUSARGS..
# TOPS is a comma-separated list of top modules

set -uo pipefail

fail() {
  echo "activity.sh: $*" >&2
  exit 2
}

[ $# -ge 4 ] || fail "usage: FILES TOPS LOG [SAIF SCOPE FROM_NS TO_NS TICK_FS] -- PLUSARGS.."
files=$1
tops=$2
log=$3
shift 3

window=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  window+=("$1")
  shift
done
[ $# -gt 0 ] || fail "no -- before the plusargs"
shift
[ ${#window[@]} -eq 0 ] || [ ${#window[@]} -eq 5 ] || fail "a window needs SAIF SCOPE FROM_NS TO_NS TICK_FS"

command -v poppy >/dev/null || fail "poppy not found"
[ -f "$files" ] || fail "$files not found"
time_limit=${ACTIVITY_TIMEOUT:-1800}
threads=${ACTIVITY_THREADS:-3}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

# Poppy counts -timeout and --activity-from in ticks of the design's finest
# time precision, so the window in ns is converted with the tick that the
# caller gives. The run ends at the window's end, before the bench's verdict.
# Flops start from a random state, as at power-up, so that registers that no
# reset clears carry data rather than unknowns into the activity
options=(--seed 1 -initreg random:1 -nospecify --threads "$threads")
for top in ${tops//,/ }; do
  options+=(--top "$top")
done
if [ ${#window[@]} -eq 5 ]; then
  read -r saif scope from_ns to_ns tick_fs <<< "${window[*]}"
  for value in "$from_ns" "$to_ns" "$tick_fs"; do
    [[ $value =~ ^[0-9]+$ ]] || fail "window value $value is not a whole number"
  done
  [ "$to_ns" -gt "$from_ns" ] || fail "window ends at $to_ns ns, not after $from_ns ns"
  from_ticks=$((from_ns * 1000000 / tick_fs))
  to_ticks=$((to_ns * 1000000 / tick_fs))
  rm -f "$saif"
  options+=(--activity "$saif" --activity-scope "$scope" --activity-from "$from_ticks" -timeout "$to_ticks")
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout "$time_limit" poppy sim -f "$files" "${options[@]}" "$@" > "$log" 2>&1
status=$?
[ $status -ne 124 ] || fail "time-out after $time_limit s, see $log"

# The run that stops at the window's end exits 1 by design; the caller
# judges the log and the SAIF
if [ ${#window[@]} -eq 5 ]; then
  [ -s "$saif" ] || fail "no activity written (exit $status), see $log"
  exit 0
fi
exit $status
