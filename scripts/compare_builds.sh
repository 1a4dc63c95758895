#!/usr/bin/env bash
# Build comparison
set -euo pipefail

usage() {
  echo "usage: scripts/compare_builds.sh BUILD_A BUILD_B [--table FILE]"
  exit 2
}

[ $# -ge 2 ] || usage
first=$1
second=$2
shift 2
table=
while [ $# -gt 0 ]; do
  case $1 in
    --table) table=$2; shift 2 ;;
    *) usage ;;
  esac
done
for build in "$first" "$second"; do
  [ -d "$build" ] || { echo "compare_builds: FAIL, no build folder $build"; exit 1; }
done

# List the stage outputs of both builds. Sign-off's and the reports' own
# files and the scan simulation's copies are not stage outputs.
pattern='\.(v|odb|def|gds|spef|sdc|lib|lef|png)$'
names=$( { (cd "$first" && find . -type f); (cd "$second" && find . -type f); } | grep -E "$pattern" \
  | grep -v -E '^\./(signoff|reports|four_state|check_views)/|/scan_shift/' | sed 's|^\./||' | sort -u)
count=$(printf '%s\n' "$names" | grep -c . || true)
echo "compare_builds: $count stage outputs in $first and $second"
[ "$count" -gt 0 ] || { echo "compare_builds: FAIL, no stage outputs found"; exit 1; }

# Hash each file in both builds
status=0
same=0
rows=$(mktemp)
trap 'rm -f "$rows"' EXIT
while read -r name; do
  hashes=()
  for build in "$first" "$second"; do
    if [ -f "$build/$name" ]; then
      hashes+=("$(sha256sum "$build/$name" | cut -c1-64)")
    else
      hashes+=(missing)
    fi
  done
  if [ "${hashes[0]}" = "${hashes[1]}" ] && [ "${hashes[0]}" != missing ]; then
    verdict=same
    same=$((same + 1))
  else
    verdict=DIFFERS
    status=1
    echo "compare_builds: $name differs (${hashes[0]:0:16} against ${hashes[1]:0:16})"
  fi
  printf '%s %s %s %s\n' "$name" "${hashes[0]}" "${hashes[1]}" "$verdict" >> "$rows"
done <<< "$names"

# Write the table with a line that names its generator
if [ -n "$table" ]; then
  mkdir -p "$(dirname "$table")"
  { echo "# Written by scripts/compare_builds.sh from $first and $second: file, sha256 in each, verdict"; cat "$rows"; } > "$table"
fi
if [ $status -eq 0 ]; then
  echo "compare_builds: PASS, all $count files are the same"
else
  echo "compare_builds: FAIL, $((count - same)) of $count files differ or are missing"
fi
exit $status
