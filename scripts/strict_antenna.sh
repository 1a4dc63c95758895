#!/usr/bin/env bash
# Stricter antenna check
set -euo pipefail

cd "$(dirname "$0")/.."
source scripts/levels.sh

usage() {
  echo "usage: scripts/strict_antenna.sh --level LEVEL [--build DIR] [--out DIR] [--threads N]"
  echo "         LEVEL: stream_partition, concentrator, stream_partition_256 or concentrator_256"
  exit 1
}

# Read the options
level=
build=${BUILD:-build}
out=
threads=${THREADS:-4}
session_seconds=${SESSION_SECONDS:-10800}
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --level) level=$2 ;;
    --build) build=$2 ;;
    --out) out=$2 ;;
    --threads) threads=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[ -n "$level" ] || usage
read_level strict_antenna "$level" || exit 1
out=${out:-$build/reports}

summary=
fail() {
  echo "strict_antenna: FAIL $level, $1" | tee -a "${summary:-/dev/null}"
  exit 1
}

# Check tools and inputs
for tool_name in klayout python3 timeout sed cmp; do
  command -v $tool_name >/dev/null || fail "$tool_name is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "$deck_dir/antenna.drc is missing"
gds=$build/$level/6_final.gds
[ -s "$gds" ] || fail "$gds is missing or empty"

# KLayout writes a relative report path beside the GDS, so every path is
# made absolute
gds=$(realpath "$gds")
work=$(realpath -m "$out/strict_antenna/$level")
mkdir -p "$work"
deck=$work/antenna_strict.drc
report=$work/antenna_strict.lyrdb
log=$work/antenna_strict.log
summary=$work/summary.txt
rm -f "$deck" "$deck.next" "$report" "$log" "$summary"
echo "strict_antenna: $level from $gds, top cell $level_module, $threads thread(s), reports in $work"

# Derive the stricter deck, one edit at a time, and stop on an edit that
# misses. The kit's deck lets a diode protect a gate even where only a
# higher metal joins it. The copy judges every gate against the limit
# without a diode and counts a metal's area only while no diode is joined
# at that metal. The added output keeps the nets near the limit, so that a
# passing run still shows its worst ratio.
limit=200
watch=100
edits=(
  's/area(d) > 0.16 ? 1 : 0/0/'
  's/{ var =>/{ "d" => diode, var =>/'
  's/area(#{var})/area(d) > 0.16 ? 0 : &/'
  "s|^ *script_dir = .*|script_dir = '$deck_dir'|"
  "/^ar_all_layers\.forget\$/i ar_all_layers.selected_if(\"value('sum_m1_tm2') >= $watch\").output('ratio_watch', 'Cumulative metal ratio of $watch or more')"
)
cp "$deck_dir/antenna.drc" "$deck"
for edit in "${edits[@]}"; do
  sed -e "$edit" "$deck" > "$deck.next"
  if cmp -s "$deck" "$deck.next"; then
    rm -f "$deck.next"
    fail "the edit '$edit' does not change the kit's antenna deck"
  fi
  mv "$deck.next" "$deck"
done
echo "strict_antenna: deck $deck, $(diff "$deck_dir/antenna.drc" "$deck" | grep -c '^>') lines changed"

# Run the deck with a time limit and show its progress
start=$SECONDS
status=0
timeout "$session_seconds" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$level_module" \
  -rd report="$report" -rd threads="$threads" > "$log" 2>&1 &
session=$!
tail --pid=$session -n +1 -f "$log" 2>/dev/null \
  | grep --line-buffered -E "Evaluating [a-z0-9]+_drw ratio|Executing rule|Loading database|ERROR|Error" | sed -u 's/^.*: Memory Usage ([0-9]*K) : /strict_antenna: /' || true
wait $session || status=$?
echo "strict_antenna: $level took $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
  fail "KLayout timed out after $session_seconds s, see $log"
elif [ $status -ne 0 ]; then
  fail "KLayout stopped with exit $status, see $log"
fi

# Judge the markers
python3 scripts/strict_antenna.py "$report" "$level" "$limit" "$watch" "$summary" "$level_module"
