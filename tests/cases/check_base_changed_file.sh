#!/usr/bin/env bash
# Release check on a changed file
set -euo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Make a build of four files and list their hashes
for level in stream_partition concentrator; do
  mkdir -p "$work/build/$level"
  for kind in odb gds; do
    echo "$level $kind" > "$work/build/$level/6_final.$kind"
  done
done
{
  printf 'Release notes\n=============\n\nRelease 1.2.1\n-------------\n\n.. code-block:: text\n\n'
  (cd "$work/build" && sha256sum stream_partition/6_final.odb stream_partition/6_final.gds \
    concentrator/6_final.odb concentrator/6_final.gds | sed 's/^/   /')
  # The tools' kit file hashes stand in the same section and are not counted
  printf '\nThe tools that built them\n\n   %s  ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef\n' "$(printf 'a%.0s' {1..64})"
  printf '\nRelease 1.2\n-----------\n\n   %s  concentrator/6_final.odb\n' "$(printf '0%.0s' {1..64})"
} > "$work/notes.rst"

# Expect a pass on the listed files
echo "check_base_changed_file: unchanged files"
scripts/check_base.sh --notes "$work/notes.rst" --build "$work/build" --release 1.2.1

# Expect a failure without a release to check against
echo "check_base_changed_file: no release named"
if scripts/check_base.sh --notes "$work/notes.rst" --build "$work/build"; then
  echo "check_base_changed_file: FAIL, a check without a release passed"
  exit 1
fi

# Expect a failure on a release that lists one file only
echo "check_base_changed_file: release with one hash"
if scripts/check_base.sh --notes "$work/notes.rst" --build "$work/build" --release 1.2; then
  echo "check_base_changed_file: FAIL, a release with one hash passed"
  exit 1
fi

# Expect a failure once the top's GDS changes
echo "check_base_changed_file: top GDS changed"
echo changed >> "$work/build/concentrator/6_final.gds"
if scripts/check_base.sh --notes "$work/notes.rst" --build "$work/build" --release 1.2.1; then
  echo "check_base_changed_file: FAIL, a changed GDS passed"
  exit 1
fi
echo "check_base_changed_file: PASS, the changed GDS failed the check"
