#!/usr/bin/env bash
# Hand-off views against the block
set -euo pipefail

cd "$(dirname "$0")/.."
source scripts/levels.sh

usage() {
  echo "usage: scripts/check_views.sh [--level LEVEL] [--build DIR] [--views DIR] [--out DIR] [--corners 'slow typ fast']"
  echo "         [--spef corner|final] [--parts 'layout liberty'] [--case tests/cases/check_views_NAME.(lef|lib).sed]"
  echo "       LEVEL: concentrator (the default), stream_partition, stream_partition_256 or concentrator_256"
  exit 1
}

level=concentrator
build=${BUILD:-build}
views=
out=
corners="slow typ fast"
spef_source=corner
parts="layout liberty"
case_file=
threads=${THREADS:-4}
session_seconds=${SESSION_SECONDS:-3600}
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --level) level=$2 ;;
    --build) build=$2 ;;
    --views) views=$2 ;;
    --out) out=$2 ;;
    --corners) corners=$2 ;;
    --spef) spef_source=$2 ;;
    --parts) parts=$2 ;;
    --case) case_file=$2 ;;
    *) usage ;;
  esac
  shift 2
done
case $spef_source in
  corner|final) ;;
  *) usage ;;
esac
read_level check_views "$level" || exit 1
out_name=check_views
[ "$level" = concentrator ] || out_name=check_views_$level
out=${out:-$build/$out_name}
design=$level_module
layout=$build/$level
views=${views:-$layout}

# Check the ports at the level's edges and its supply pins: the top's west
# streams and east link on TopMetal2, a partition's west streams and east
# lists on TopMetal1
if [ "$level_role" = top ]; then
  supply_layer=TopMetal2
  ports='fe_.*|link_.*'
else
  supply_layer=TopMetal1
  ports='fe_.*|list_.*|done_.*'
fi

# Tools and settings
for tool in openroad timeout sed; do
  command -v $tool >/dev/null || { echo "check_views: FAIL, $tool is not installed"; exit 1; }
done
for name in PDK_ROOT FLOW_HOME PYTHON_EXE; do
  [ -n "${!name:-}" ] || { echo "check_views: FAIL, $name is not set"; exit 1; }
done
if [ -n "$case_file" ] && [ ! -f "$case_file" ]; then
  echo "check_views: FAIL, $case_file is missing"
  exit 1
fi
mkdir -p "$out"
echo "check_views: $level views in $views, cell $design, layout in $layout, corners $corners, SPEF by $spef_source, parts $parts, reports in $out"

# Take the views, or copies with the case applied
lef=$views/$level.lef
declare -A liberty
for corner in $corners; do
  liberty[$corner]=$views/${level}_$corner.lib
done
if [ -n "$case_file" ]; then
  echo "check_views: applying $case_file"
  case $case_file in
    *.lef.sed)
      [ -f "$lef" ] || { echo "check_views: FAIL, $lef is missing"; exit 1; }
      sed -f "$case_file" "$lef" > "$out/case.lef"
      cmp -s "$lef" "$out/case.lef" && { echo "check_views: FAIL, $case_file changes nothing"; exit 1; }
      lef=$out/case.lef
      ;;
    *.lib.sed)
      for corner in $corners; do
        [ -f "${liberty[$corner]}" ] || { echo "check_views: FAIL, ${liberty[$corner]} is missing"; exit 1; }
        sed -f "$case_file" "${liberty[$corner]}" > "$out/case_$corner.lib"
        cmp -s "${liberty[$corner]}" "$out/case_$corner.lib" && { echo "check_views: FAIL, $case_file changes nothing"; exit 1; }
        liberty[$corner]=$out/case_$corner.lib
      done
      ;;
    *)
      echo "check_views: FAIL, a case must end in .lef.sed or .lib.sed"
      exit 1
      ;;
  esac
fi

failed=()

# Size, pins, obstructions and supply pins
if [[ " $parts " == *" layout "* ]]; then
  echo "check_views: layout"
  "$PYTHON_EXE" scripts/check_views.py layout --design "$design" --lef "$lef" --def "$layout/6_final.def" \
    --gds "$layout/6_final.gds" --tech-lef "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef" \
    --supply-layer $supply_layer || failed+=(layout)
fi

# Port timing of each corner in a session of its own, then its Liberty
if [[ " $parts " == *" liberty "* ]]; then
  for corner in $corners; do
    spef=$layout/6_final_$corner.spef
    [ "$spef_source" = final ] && spef=$layout/6_final.spef
    table=$out/timing_$corner.tsv
    log=$out/timing_$corner.log
    rm -f "$table"
    echo "check_views: timing $corner"
    start=$SECONDS
    status=0
    PART=timing LEVEL=$level OUT=$layout CORNER=$corner SPEF=$spef TABLE=$table THREADS=$threads \
      CHECK_SDC=constraints/$design.func.sdc \
      timeout "$session_seconds" openroad -exit -no_init -threads "$threads" scripts/check_views.tcl > "$log" 2>&1 \
      || status=$?
    grep -E "^(check_views|\[ERROR|Error)" "$log" || true
    echo "check_views: timing $corner took $((SECONDS - start)) s, exit $status"
    if [ $status -ne 0 ] || [ ! -f "$table" ]; then
      echo "check_views: FAIL timing $corner, see $log"
      failed+=("timing $corner")
      continue
    fi
    "$PYTHON_EXE" scripts/check_views.py liberty --design "$design" --liberty "${liberty[$corner]}" \
      --timing "$table" --corner $corner --ports "$ports" || failed+=("liberty $corner")
  done
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "check_views: FAIL (${failed[*]})"
  exit 1
fi
echo "check_views: PASS"
