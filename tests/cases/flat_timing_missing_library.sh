#!/usr/bin/env bash
# Flat timing without the platform's cell Liberty
set -euo pipefail

usage() {
  echo "usage: tests/cases/flat_timing_missing_library.sh FOLDER [BUILD]"
  exit 1
}
[ $# -ge 1 ] || usage
folder=$(realpath -m "$1")
build=${2:-build}
cd "$(dirname "$0")/../.."

# Point the flow home at an empty folder, so that the cells' Liberty is missing
mkdir -p "$folder/empty_flow_home"
echo "flat_timing_missing_library: flat timing with FLOW_HOME=$folder/empty_flow_home"
if FLOW_HOME=$folder/empty_flow_home scripts/flat_timing.sh --level concentrator --build "$build" \
    --source signoff --modes func --corners fast --out "$folder"; then
  echo "flat_timing_missing_library: FAIL, flat timing passed without the cells' Liberty"
  exit 1
fi

# Expect the missing file in the table
if ! grep -q "flat: FAIL .*sg13g2_stdcell_fast_1p32V_m40C.lib is missing" "$folder/flat_timing_concentrator.txt"; then
  echo "flat_timing_missing_library: FAIL, the table does not name the missing Liberty"
  exit 1
fi
echo "flat_timing_missing_library: PASS, flat timing failed on the missing Liberty"
