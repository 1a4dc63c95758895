#!/usr/bin/env bash
# Stricter antenna check on a truncated GDS
set -euo pipefail

usage() {
  echo "usage: tests/cases/strict_antenna_truncated_gds.sh FOLDER [BUILD]"
  exit 1
}
[ $# -ge 1 ] || usage
folder=$(realpath -m "$1")
build=${2:-build}
cd "$(dirname "$0")/../.."
gds=$build/stream_partition/6_final.gds
[ -s "$gds" ] || { echo "strict_antenna_truncated_gds: $gds is missing"; exit 1; }

# Cut the partition's GDS after half of its bytes, inside a cell. The GDS is
# made here rather than kept, since no layout is committed.
mkdir -p "$folder/build/stream_partition"
bytes=$(stat -c %s "$gds")
head -c $((bytes / 2)) "$gds" > "$folder/build/stream_partition/6_final.gds"
echo "strict_antenna_truncated_gds: $folder/build/stream_partition/6_final.gds keeps $((bytes / 2)) of $bytes bytes"

# Expect the check to fail
if scripts/strict_antenna.sh --level stream_partition --build "$folder/build" --out "$folder/reports" --threads 1; then
  echo "strict_antenna_truncated_gds: FAIL, the check passed on a truncated GDS"
  exit 1
fi

# Expect KLayout's stop, not a judged report, in the summary
summary=$folder/reports/strict_antenna/stream_partition/summary.txt
if ! grep -q "^strict_antenna: FAIL stream_partition, KLayout stopped with exit" "$summary"; then
  echo "strict_antenna_truncated_gds: FAIL, $summary does not name KLayout's stop"
  exit 1
fi
if [ -e "$folder/reports/strict_antenna/stream_partition/antenna_strict.lyrdb" ]; then
  echo "strict_antenna_truncated_gds: FAIL, a report was written from the truncated GDS"
  exit 1
fi
echo "strict_antenna_truncated_gds: PASS, the check failed on the truncated GDS"
