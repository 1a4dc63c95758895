#!/usr/bin/env bash
# Layout report with a spare output access removed
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/cases/spare_access_bad_input.sh BUILD FOLDER [STAGE]"
  exit 1
}
[ $# -ge 2 ] && [ $# -le 3 ] || usage
build=$1
folder=$2
stage=${3:-5_route}
level=stream_partition
database=$build/$level/$stage.odb
[ -f "$database" ] || { echo "spare_access_bad_input: FAIL, $database is missing"; exit 1; }
mkdir -p "$folder/build/$level"
export THREADS=${THREADS:-1}

# Check the routed database as it is
echo "spare_access_bad_input: report on $database"
scripts/layout_report.sh --level $level --build "$build" --source flow --stage "$stage" --out "$folder/base" > "$folder/base.log" 2>&1 || true
base=$(grep -o "spare outputs with a free access [0-9]* of [0-9]*" "$folder/base.log" | head -n 1 || true)
echo "spare_access_bad_input: base, ${base:-no access count}"
read -r free total < <(echo "$base" | awk '{print $(NF-2), $NF}')
if [ -z "${total:-}" ] || [ "$total" -eq 0 ] || [ "$free" -ne "$total" ]; then
  echo "spare_access_bad_input: FAIL, the base database does not give every spare output a free access"
  exit 1
fi

# Write a copy without the obstruction over one spare output
cat > "$folder/remove_access.tcl" <<'TCL'
read_db $::env(DATABASE)
set block [ord::get_db_block]
set pin [[$block findInst spare_0_nand_0] findITerm Y]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "Metal2"} {
    continue
  }
  foreach geometry [$pin getGeometries] {
    lassign $geometry layer shape
    if {[$box xMin] < [$shape xMax] && [$shape xMin] < [$box xMax] && [$box yMin] < [$shape yMax] && [$shape yMin] < [$box yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
puts "spare_access_bad_input: removed $removed obstruction(s) over spare_0_nand_0/Y"
if {$removed == 0} {
  exit 1
}
write_db $::env(COPY)
TCL
echo "spare_access_bad_input: removing the access of spare_0_nand_0/Y"
DATABASE=$database COPY=$folder/build/$level/$stage.odb \
  openroad -exit -no_init -threads 1 "$folder/remove_access.tcl" > "$folder/remove_access.log" 2>&1 \
  || { cat "$folder/remove_access.log"; echo "spare_access_bad_input: FAIL, the copy was not written"; exit 1; }
grep "^spare_access_bad_input:" "$folder/remove_access.log"

# Expect the report to fail on the copy, one output short
echo "spare_access_bad_input: report on the copy"
if scripts/layout_report.sh --level $level --build "$folder/build" --source flow --stage "$stage" --out "$folder/bad" > "$folder/bad.log" 2>&1; then
  echo "spare_access_bad_input: FAIL, the report passed a database with an access removed"
  exit 1
fi
if ! grep -q "spare outputs with a free access $((total - 1)) of $total" "$folder/bad.log"; then
  grep "layout_report: FAIL" "$folder/bad.log" || true
  echo "spare_access_bad_input: FAIL, the report failed for another reason than the removed access"
  exit 1
fi
grep "spare_0_nand_0/Y" "$folder/bad.log"

# Expect the report to fail when no spare is left
echo "spare_access_bad_input: report with every spare group removed"
if SPARES_REMOVED=all scripts/layout_report.sh --level $level --build "$build" --source flow --stage "$stage" \
    --case tests/cases/layout_report_spares_removed.tcl --out "$folder/none" > "$folder/none.log" 2>&1; then
  echo "spare_access_bad_input: FAIL, the report passed a database without spares"
  exit 1
fi
if ! grep -q "layout_report: FAIL no spare output pin found" "$folder/none.log"; then
  grep "layout_report: FAIL" "$folder/none.log" || true
  echo "spare_access_bad_input: FAIL, the report without spares did not fail on the missing outputs"
  exit 1
fi
echo "spare_access_bad_input: PASS, the report failed on the removed access and on no spare outputs"
