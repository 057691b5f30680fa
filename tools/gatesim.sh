#!/usr/bin/env bash
# ============================================================================
# gatesim.sh : gate-level scan shift and March C- runs in Poppy
# ============================================================================

# tools/gatesim.sh [--cell-sed FILE] NETLIST scan|mbist|mbist-fault

set -uo pipefail

fail() {
  echo "gatesim.sh: $*" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
time_limit=${GATESIM_TIMEOUT:-600}
threads=3
fault_macro=uholdaubank2umacro
started=$SECONDS

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

cell_sed=""
words=()
while [ $# -gt 0 ]; do
  case "$1" in
    --cell-sed)
      [ $# -ge 2 ] || fail "--cell-sed needs a file"
      cell_sed=$(realpath -e "$2") || fail "$2 not found"
      shift 2
      ;;
    -*)
      fail "unknown option $1"
      ;;
    *)
      words+=("$1")
      shift
      ;;
  esac
done
[ ${#words[@]} -eq 2 ] || fail "usage: gatesim.sh [--cell-sed FILE] NETLIST scan|mbist|mbist-fault"
netlist=$(realpath -e "${words[0]}") || fail "${words[0]} not found"
kind=${words[1]}
case "$kind" in
  scan|mbist|mbist-fault) ;;
  *) fail "unknown run kind $kind" ;;
esac

command -v poppy >/dev/null || fail "poppy not found"
command -v python3 >/dev/null || fail "python3 not found"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -d "$cells" ] || fail "$cells not found"

name=$(basename "$netlist" .v)
work=$root/build/gatesim/${name}_$kind
rm -rf "$work"
mkdir -p "$work/cells" || fail "cannot make $work"
cd "$root" || fail "cannot enter $root"

# $1 log, then the simulator's arguments
simulate() {
  local log=$1
  shift
  timeout "$time_limit" poppy sim "$@" --timescale 1ps/1ps -nospecify --seed 1 \
    --threads $threads --build-threads $threads > "$log" 2>&1
  status=$?
  [ $status -ne 124 ] || fail "time-out after $time_limit s, see $log"
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit has RVT models only, and its dff.v repeats three of them, so it is
# left out. The LVT and SLVT cells behave alike, so their models are renamed
# copies. The RVT models are copied as well, for --cell-sed to change.
: > "$work/cells.f"
for flavour in R L SL; do
  for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    [ -f "$model" ] || fail "no cell models in $cells"
    copy=$work/cells/$(basename "$model" .v)_$flavour.v
    sed -e "s/\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1$flavour/" "$model" > "$copy" \
      || fail "cannot write $copy"
    if [ -n "$cell_sed" ]; then
      sed -i -f "$cell_sed" "$copy" || fail "cannot apply $cell_sed"
    fi
    echo "$copy" >> "$work/cells.f"
  done
done

# The scan flop and the clock gate are checked against their Liberty
# functions before any run trusts them
simulate "$work/cells.log" tb/gate/vls_cell_tb.sv -f "$work/cells.f" --top vls_cell_tb
if ! grep -q -E "^BENCH (PASS|FAIL)" "$work/cells.log"; then
  tail -n 20 "$work/cells.log" >&2
  fail "the cell bench gave no result (exit $status), see $work/cells.log"
fi
if ! grep -q "^BENCH PASS$" "$work/cells.log" || [ $status -ne 0 ]; then
  grep -E "^(CHECK FAILED|FIGURE)" "$work/cells.log"
  echo "gatesim $kind: FAIL, the kit's cell models differ from Liberty ($name, $((SECONDS - started)) s)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

if [ "$kind" = scan ]; then
  report=${SCAN_REPORT:-$(dirname "$netlist")/reports/scan_chains.txt}
  report_option=()
  if [ -f "$report" ]; then
    report_option=(--report "$report")
  elif [ -n "${SCAN_REPORT:-}" ]; then
    fail "$SCAN_REPORT not found"
  else
    echo "no stitching report beside the netlist, so the chains are not compared with one"
  fi

  python3 scripts/scan_chains.py "$netlist" "$work/chains.txt" --listing "$work/chains_listing.txt" \
    --probes "$work/vls_scan_flops.sv" "${report_option[@]}" > "$work/walk.log" 2>&1
  walk=$?
  [ $walk -le 1 ] || { cat "$work/walk.log" >&2; fail "the chains could not be walked"; }
  cat "$work/walk.log"

  simulate "$work/scan.log" -f tb/gate/vls_scan_tb.f "$work/vls_scan_flops.sv" "$netlist" -f "$work/cells.f" \
    --top vls_scan_tb --top vls_scan_flops +chains="$work/chains.txt"
  grep -E "^chain [0-9]+.*(FAIL|simulation)" "$work/scan.log"
  passed=$(sed -n 's/^FIGURE scan_chains_passed \([0-9]*\)$/\1/p' "$work/scan.log")
  total=$(sed -n 's/^FIGURE scan_chains \([0-9]*\)$/\1/p' "$work/scan.log")
  longest=$(sed -n 's/^FIGURE scan_longest_chain \([0-9]*\)$/\1/p' "$work/scan.log")
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/scan.log")
  if [ -z "$passed" ] || [ -z "$total" ] || [ -z "$longest" ] || [ -z "$verdict" ]; then
    tail -n 20 "$work/scan.log" >&2
    fail "the bench gave no result (exit $status), see $work/scan.log"
  fi
  echo "FIGURE scan_chains_passed $passed"
  echo "FIGURE scan_longest_chain $longest"

  summary="$passed/$total chains, longest $longest flops ($name, $((SECONDS - started)) s)"
  if [ "$verdict" != "BENCH PASS" ] || [ $walk -ne 0 ] || [ $status -ne 0 ]; then
    echo "gatesim scan: FAIL, $summary"
    exit 1
  fi
  echo "gatesim scan: PASS, $summary"
  exit 0
fi

# ----------------------------------------------------------------------------
# March C-
# ----------------------------------------------------------------------------

# The top-level bench's own list, with the netlist in place of the RTL
# modules and the kit's models in place of the behavioural cells
: > "$work/mbist.f"
while read -r source; do
  case "$source" in
    ""|//*)                 ;;
    rtl/*_pkg.sv)           echo "$source" >> "$work/mbist.f" ;;
    rtl/*)                  ;;
    sim/*_ASAP7_75t_*.sv)   ;;
    *)                      echo "$source" >> "$work/mbist.f" ;;
  esac
done < tb/vls_tb.f
grep -q "^tb/vls_tb.sv$" "$work/mbist.f" || fail "tb/vls_tb.f does not list tb/vls_tb.sv"
echo "$netlist" >> "$work/mbist.f"

plusargs=(+test=mbist)
[ "$kind" = mbist ] || plusargs+=(+sram_fault=$fault_macro)
simulate "$work/mbist.log" -f "$work/mbist.f" -f "$work/cells.f" --top vls_tb "${plusargs[@]}"

grep -E "^(CHECK FAILED|NOTE mbist)|stuck-at-one" "$work/mbist.log" | head -n 20
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/mbist.log")
if [ -z "$verdict" ]; then
  tail -n 20 "$work/mbist.log" >&2
  fail "the bench gave no result (exit $status), see $work/mbist.log"
fi

# The fault must land in exactly one macro, and the clean run in none
stuck=$(grep -c "stuck-at-one" "$work/mbist.log")
want=0
[ "$kind" = mbist ] || want=1
summary="$name, $((SECONDS - started)) s"
if [ "$stuck" -ne "$want" ]; then
  echo "gatesim $kind: FAIL, the fault plusarg selected $stuck macros, want $want ($summary)"
  exit 1
fi
if [ $status -ne 0 ]; then
  grep -iE "error" "$work/mbist.log" | head -n 10
  echo "gatesim $kind: FAIL, the simulator reported errors, see $work/mbist.log ($summary)"
  exit 1
fi
if [ "$verdict" != "BENCH PASS" ]; then
  echo "gatesim $kind: FAIL, $verdict ($summary)"
  exit 1
fi
if [ "$kind" = mbist ]; then
  echo "gatesim mbist: PASS, March C- passes on all 12 macros ($summary)"
else
  echo "gatesim mbist-fault: PASS, the stuck bit in $fault_macro is reported in BIST_FAIL ($summary)"
fi
exit 0
