#!/usr/bin/env bash
# Power breakdown on damaged sign-off files
# Run from the repository root: tests/cases/power_breakdown_bad_input.sh [SIGNOFF_LEVEL_DIR]
set -euo pipefail

root=$(pwd)
level=${1:-$root/build/signoff/stream_partition}
work=$(mktemp -d "${TMPDIR:-/tmp}/power_breakdown_bad_input.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Copy the files the script reads
echo "power_breakdown_bad_input: copying $level to $work"
for file in report.json power/instances.tsv power/power.tcl activity/activity.tcl layout/final.v; do
  [ -f "$level/$file" ] || { echo "power_breakdown_bad_input: FAIL, $level/$file is missing"; exit 1; }
  mkdir -p "$work/$(dirname "$file")"
  cp "$level/$file" "$work/$file"
done
cp "$level"/power/*.sdc "$work/power/" 2>/dev/null || true
cp "$work/power/instances.tsv" "$work/instances.tsv.intact"
cp "$work/report.json" "$work/report.json.intact"

# Require the intact copy to pass, so that a failure below comes from the damage
echo "power_breakdown_bad_input: running on the intact copy"
if ! python3 "$root/scripts/power_breakdown.py" "$work" > "$work/intact.txt" 2> "$work/intact.err"; then
  tail -3 "$work/intact.err"
  echo "power_breakdown_bad_input: FAIL, the script fails on the intact copy"
  exit 1
fi

# Cut instances.tsv in the middle of a line
echo "power_breakdown_bad_input: running on a truncated instances.tsv"
size=$(stat -c %s "$work/instances.tsv.intact")
head -c $((size / 2)) "$work/instances.tsv.intact" > "$work/power/instances.tsv"
truncated=0
python3 "$root/scripts/power_breakdown.py" "$work" > /dev/null 2> "$work/truncated.err" || truncated=1
tail -1 "$work/truncated.err"
cp "$work/instances.tsv.intact" "$work/power/instances.tsv"

# Drop power_mw from report.json
echo "power_breakdown_bad_input: running on a report.json without power_mw"
python3 - "$work/report.json.intact" "$work/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
del report["figures"]["power_mw"]
json.dump(report, open(sys.argv[2], "w"), indent=1)
PY
unreported=0
python3 "$root/scripts/power_breakdown.py" "$work" > /dev/null 2> "$work/unreported.err" || unreported=1
tail -1 "$work/unreported.err"

if [ $truncated = 1 ] && [ $unreported = 1 ]; then
  echo "power_breakdown_bad_input: PASS, the script fails on both damaged copies"
else
  echo "power_breakdown_bad_input: FAIL, truncated instances.tsv rejected: $truncated, report.json without power_mw rejected: $unreported"
  exit 1
fi
