#!/usr/bin/env bash
# Flat timing across the hierarchy
set -euo pipefail

cd "$(dirname "$0")/.."
source scripts/flat_inputs.sh

usage() {
  echo "usage: scripts/flat_timing.sh --level LEVEL [--build DIR] [--source flow|signoff]"
  echo "         [--signoff DIR] [--modes 'func shift'] [--corners 'slow typ fast'] [--sdc FILE] [--out DIR]"
  echo "       LEVEL: stream_partition, concentrator, stream_partition_256 or concentrator_256"
  exit 1
}
parse_flat_arguments flat_timing "$@"

table=$out/flat_timing_$level.txt
work=$out/flat_timing
mkdir -p "$work"
rm -f "$table" "$work/$level".*.rows "$work/$level".*.worst

# Time each mode and corner in a session of its own
failed=()
for mode in $modes; do
  for corner in $corners; do
    name=$level.$mode.$corner
    rm -f "$work/$name.log"
    if ! flat_inputs flat_timing "$mode" "$corner" > "$work/$name.inputs"; then
      cat "$work/$name.inputs"
      failed+=("$name")
      continue
    fi
    echo "flat_timing: $name"
    run_session flat_timing sta scripts/flat_timing.tcl "$work" "$name" || true
    grep -q -x "flat_timing: PASS $name" "$work/$name.log" || failed+=("$name")
  done
done

# Write the table
{
  echo "Flat timing of $level from $source_name"
  echo "Slack in ns, worst path to each endpoint. Files in $work."
  echo
  printf "%-6s %-6s %-9s %10s %10s %8s\n" mode corner check "wns" "tns" failing
  for mode in $modes; do
    for corner in $corners; do
      rows=$work/$level.$mode.$corner.rows
      if [ -f "$rows" ]; then
        cat "$rows"
      else
        printf "%-6s %-6s %s\n" "$mode" "$corner" "not timed"
      fi
    done
  done
  echo
  echo "Libraries read"
  cat "$work/$level".*.log 2>/dev/null | sed -n "s/^flat: library //p" | sort -u | grep . || echo "none"
  echo
  echo "Worst path of each path group"
  for mode in $modes; do
    for corner in $corners; do
      worst=$work/$level.$mode.$corner.worst
      [ -f "$worst" ] && cat "$worst"
    done
  done
  echo
  if [ ${#failed[@]} -gt 0 ]; then
    for name in "${failed[@]}"; do
      if [ -f "$work/$name.log" ]; then
        grep -E "^(flat: FAIL|\[ERROR|Error)" "$work/$name.log" | sed "s/^/$name: /" || true
      else
        sed "s/^/$name: /" "$work/$name.inputs"
      fi
    done
    echo "flat_timing: FAIL ${failed[*]}"
  else
    echo "flat_timing: PASS $level"
  fi
} > "$table"
cat "$table"
[ ${#failed[@]} -eq 0 ]
