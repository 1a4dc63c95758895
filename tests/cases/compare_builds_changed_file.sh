#!/usr/bin/env bash
# Build comparison on a changed and a missing file
set -euo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Make two equal builds
for build in first second; do
  mkdir -p "$work/$build/concentrator" "$work/$build/handoff"
  echo database > "$work/$build/concentrator/6_final.odb"
  echo view > "$work/$build/handoff/concentrator_slow.lib"
done
echo "compare_builds_changed_file: equal builds"
scripts/compare_builds.sh "$work/first" "$work/second"

# Expect a failure on a changed view
echo "compare_builds_changed_file: one view changed"
echo changed >> "$work/second/handoff/concentrator_slow.lib"
if scripts/compare_builds.sh "$work/first" "$work/second"; then
  echo "compare_builds_changed_file: FAIL, a changed view passed"
  exit 1
fi

# Expect a failure on a file that one build lacks
echo "compare_builds_changed_file: one database missing"
cp "$work/first/handoff/concentrator_slow.lib" "$work/second/handoff/"
rm "$work/second/concentrator/6_final.odb"
if scripts/compare_builds.sh "$work/first" "$work/second"; then
  echo "compare_builds_changed_file: FAIL, a missing database passed"
  exit 1
fi
echo "compare_builds_changed_file: PASS, both bad inputs failed the comparison"
