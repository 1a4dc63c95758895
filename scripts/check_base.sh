#!/usr/bin/env bash
# Release layout check
set -euo pipefail

usage() {
  echo "usage: scripts/check_base.sh --notes FILE --build DIR --release NAME"
  exit 2
}

notes=
build=
release=
while [ $# -gt 0 ]; do
  case $1 in
    --notes) notes=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --release) release=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$notes" ] && [ -n "$build" ] && [ -n "$release" ] || usage
[ -f "$notes" ] || { echo "check_base: FAIL, no release notes at $notes"; exit 1; }

# Take the hash lines of the release's section that name a level's final
# database or GDS; the tools' kit file hashes in the same section are not
# the layout's
listed=$(awk -v title="Release $release" '
  $0 == title { inside = 1; next }
  inside && /^(-+|=+)$/ && previous != "" && previous != title { exit }
  inside { print }
  { previous = $0 }
' "$notes" | grep -E '^ +[0-9a-f]{64}  [A-Za-z0-9_]+/6_final\.(odb|gds)$' || true)
count=$(printf '%s\n' "$listed" | grep -c . || true)
echo "check_base: $count files listed for release $release in $notes"
if [ "$count" -ne 4 ]; then
  echo "check_base: FAIL, expected the final database and GDS of both levels"
  exit 1
fi

# Compare each file with its listed hash
status=0
while read -r expected name; do
  file=$build/$name
  if [ ! -f "$file" ]; then
    echo "check_base: FAIL, $file is missing"
    status=1
    continue
  fi
  actual=$(sha256sum "$file" | cut -c1-64)
  if [ "$actual" = "$expected" ]; then
    echo "check_base: $name matches"
  else
    echo "check_base: FAIL, $name is $actual, release $release gives $expected"
    status=1
  fi
done <<< "$(printf '%s\n' "$listed" | sed 's/^ *//')"

if [ $status -eq 0 ]; then
  echo "check_base: PASS, the files in $build are release $release's"
else
  echo "check_base: FAIL, the files in $build differ from release $release"
fi
exit $status
