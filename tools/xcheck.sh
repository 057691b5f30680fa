#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state reset check in Poppy, on RTL or netlist
# ============================================================================

# tools/xcheck.sh [--replace FILE].. [NETLIST]

set -uo pipefail

fail() {
  echo "xcheck.sh: $*" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
time_limit=${XCHECK_TIMEOUT:-1800}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

replacements=()
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --replace)
      [ $# -ge 2 ] || fail "--replace needs a file"
      file=$(realpath -e "$2") || fail "$2 not found"
      [ -f "$root/rtl/$(basename "$file")" ] || fail "no rtl/$(basename "$file") to replace"
      replacements+=("$file")
      shift 2
      ;;
    -*)
      fail "unknown option $1"
      ;;
    *)
      [ -z "$netlist" ] || fail "one netlist at most"
      netlist=$(realpath -e "$1") || fail "$1 not found"
      shift
      ;;
  esac
done
[ -z "$netlist" ] || [ ${#replacements[@]} -eq 0 ] || fail "--replace applies to the RTL only"

command -v poppy >/dev/null || fail "poppy not found"
[ -n "${FLOW_HOME:-}" ] || [ -z "$netlist" ] || fail "FLOW_HOME is not set"

mkdir -p "$root/build/xcheck"
work=$(mktemp -d "$root/build/xcheck/run.XXXXXX") || fail "no work folder"
files=$work/files.f
log=$work/poppy.log

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Packages come first, then the design, then the models and the bench
: > "$files"
echo "$root/rtl/vls_pkg.sv" >> "$files"

if [ -z "$netlist" ]; then
  for source in "$root"/rtl/*.sv; do
    name=$(basename "$source")
    [ "$name" != vls_pkg.sv ] || continue
    for replacement in "${replacements[@]}"; do
      [ "$(basename "$replacement")" != "$name" ] || source=$replacement
    done
    case "$name" in
      *_pkg.sv) sed -i "1a $source" "$files" ;;
      *)        echo "$source" >> "$files" ;;
    esac
  done
  ls "$root"/sim/*.sv >> "$files"
  mode=(--top vls_xcheck_tb --timescale 1ps/1ps)
else
  echo "$netlist" >> "$files"
  echo "$root/sim/fakeram7_256x32.sv" >> "$files"
  echo "$root/sim/fakeregfile_128x64.sv" >> "$files"

  # The kit has RVT models only, and its dff.v repeats three of them. The
  # LVT and SLVT cells behave alike, so their models are renamed copies.
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  [ -d "$cells" ] || fail "$cells not found"
  for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    [ -f "$model" ] || fail "no cell models in $cells"
    echo "$model" >> "$files"
  done
  for flavour in L SL; do
    for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
      copy=$work/$(basename "$model" .v)_$flavour.v
      sed -e "s/\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1$flavour/" "$model" > "$copy" \
        || fail "cannot write $copy"
      echo "$copy" >> "$files"
    done
  done
  mode=(--top vls_xcheck_tb --timescale 1ps/1ps -nospecify)
fi
echo "$root/tb/xcheck/vls_xcheck_tb.sv" >> "$files"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

cd "$work" || fail "cannot enter $work"
timeout "$time_limit" poppy sim -f "$files" "${mode[@]}" --seed 1 > "$log" 2>&1
status=$?
[ $status -ne 124 ] || fail "time-out after $time_limit s, see $log"

grep -E "^(cycle [0-9]+ after reset|[a-z_]+ unknown in [0-9]+ samples)" "$log"
figure=$(grep -E "^FIGURE unknown_control_outputs [0-9]+$" "$log")
verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log")
if [ -z "$figure" ] || [ -z "$verdict" ]; then
  tail -n 20 "$log" >&2
  fail "the bench gave no result (exit $status), see $log"
fi
echo "$figure"
echo "$verdict"

if [ "$verdict" = "BENCH FAIL" ]; then
  exit 1
fi

# A model's own error, such as an unknown SRAM enable, fails the check too
if [ $status -eq 1 ]; then
  grep -iE "error" "$log" | head -n 10 >&2
  echo "xcheck.sh: the simulator reported errors, see $log" >&2
  exit 1
fi
[ $status -eq 0 ] || fail "the simulator ended with exit $status, see $log"
exit 0
