#!/usr/bin/env bash
# The kit's DRC decks in the gaps between neighbouring SRAMs
#
# signoff's drc takes the kit's SRAMs as black boxes, so the rules between
# two SRAMs' own shapes go unchecked there: two of the kit's 256x32 SRAMs
# abutted back to back break NW.b and M2.b along the shared edge. This
# check cuts each gap under 5 um between two SRAMs out of the final GDS,
# with 3 um of each SRAM, and runs the kit's main and extra decks on it,
# flat and without density (scripts/macro_gap_drc.py). Markers along the
# cut lines, which cut shapes into pieces, are counted apart; any marker
# within 1 um of the gap fails.
set -euo pipefail

cd "$(dirname "$0")/.."
source scripts/levels.sh

usage() {
  echo "usage: scripts/macro_gap_drc.sh --level LEVEL [--build DIR] [--out DIR] [--threads N]"
  echo "       scripts/macro_gap_drc.sh --gds FILE --top CELL --sram NAME --out DIR [--threads N]"
  exit 1
}

level=
gds=
top=
sram=
build=${BUILD:-build}
out=
threads=${THREADS:-2}
reach=5
session_seconds=${SESSION_SECONDS:-3600}
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --level) level=$2 ;;
    --gds) gds=$2 ;;
    --top) top=$2 ;;
    --sram) sram=$2 ;;
    --build) build=$2 ;;
    --out) out=$2 ;;
    --threads) threads=$2 ;;
    *) usage ;;
  esac
  shift 2
done
name=${level:-$top}
fail() {
  echo "macro_gap_drc: FAIL ${name:-}, $1"
  exit 1
}
if [ -n "$level" ]; then
  read_level macro_gap_drc "$level" || exit 1
  gds=$build/$level/6_final.gds
  top=$level_module
  sram=$level_sram
  out=${out:-$build/reports}/macro_gap_drc/$level
fi
[ -n "$gds" ] && [ -n "$top" ] && [ -n "$sram" ] && [ -n "$out" ] || usage

for tool_name in klayout timeout; do
  command -v $tool_name >/dev/null || fail "$tool_name is not installed"
done
[ -n "${PYTHON_EXE:-}" ] && [ -x "$PYTHON_EXE" ] || fail "PYTHON_EXE does not name KLayout's Python"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
runner=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
[ -f "$runner" ] || fail "$runner is missing"
[ -s "$gds" ] || fail "$gds is missing or empty"

gds=$(realpath "$gds")
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
windows=$out/gaps.gds
"$PYTHON_EXE" scripts/macro_gap_drc.py cut "$gds" "$top" "$sram" "$reach" "$windows" | tee "$out/windows.txt" \
  || fail "cannot cut the gaps out of $gds"
if ! [ -s "$windows.zones" ]; then
  grep -q ", 0 gaps under" "$out/windows.txt" || fail "no gap list in $out/windows.txt"
  echo "macro_gap_drc: PASS $name, no two SRAMs closer than $reach um"
  exit 0
fi

# Run both decks flat on the windows, without density
status=0
(cd "$out" && timeout "$session_seconds" "$PYTHON_EXE" "$runner" --path="$windows" --topcell=gaps \
  --run_dir="$out/drc" --run_mode=flat --no_density --mp="$threads") > "$out/drc.log" 2>&1 || status=$?
if [ $status -eq 124 ]; then
  fail "the kit's DRC timed out after $session_seconds s, see $out/drc.log"
fi
grep -q "Total DRC Run time" "$out/drc.log" || fail "the kit's DRC did not finish (exit $status), see $out/drc.log"
grep -q "sg13g2_maximal" "$out/drc.log" || fail "the kit's extra rules did not run, see $out/drc.log"
judge=0
"$PYTHON_EXE" scripts/macro_gap_drc.py judge "$out/drc" "$windows.zones" | tee "$out/summary.txt" || judge=$?
case $judge in
  0) echo "macro_gap_drc: PASS $name" | tee -a "$out/summary.txt" ;;
  1) echo "macro_gap_drc: FAIL $name, markers in the gaps between SRAMs" | tee -a "$out/summary.txt"; exit 1 ;;
  *) fail "the DRC reports could not be judged, see $out/summary.txt" ;;
esac
