#!/usr/bin/env bash
# Shared-address assertion on a late burst of block 0
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-${TMPDIR:-/tmp}/shared_address_late_burst}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# Build the partition of the derivative with the kit's SRAM model
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/stream_partition_256.json'))['files']))")
echo "shared_address_late_burst: building in $work"
# shellcheck disable=SC2086
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL --Mdir "$work/obj" --top-module shared_address_late_burst_tb -o bench -j 4 \
    "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    $files tests/cases/shared_address_late_burst.sv > "$work/build.log" 2>&1; then
  echo "shared_address_late_burst: FAIL, the build failed, see $work/build.log"
  exit 1
fi

# Run the timely burst, which must pass with no assertion
echo "shared_address_late_burst: running +burst=timely"
status=0
"$work/obj/bench" +burst=timely +period_ns=8.332 > "$work/timely.log" 2>&1 || status=$?
grep -e '^shared_address_late_burst:' -e 'Assertion' -e '^BENCH' "$work/timely.log" || true
if [ "$status" -ne 0 ] || grep -q -e 'Assertion failed' -e '%Error' "$work/timely.log" \
    || [ "$(grep -E '^BENCH (PASS|FAIL)$' "$work/timely.log" | tail -1)" != "BENCH PASS" ]; then
  echo "shared_address_late_burst: FAIL, the timely burst did not pass, see $work/timely.log"
  exit 1
fi

# Run the late burst, which must stop on shared_address_a
echo "shared_address_late_burst: running +burst=late"
status=0
"$work/obj/bench" +burst=late +period_ns=8.332 > "$work/late.log" 2>&1 || status=$?
grep -e '^shared_address_late_burst:' -e 'Assertion' -e '^BENCH' "$work/late.log" || true
if grep -q 'Assertion failed.*shared_address_a' "$work/late.log" && ! grep -q '^BENCH PASS$' "$work/late.log"; then
  echo "shared_address_late_burst: PASS, shared_address_a stops the late burst (exit status $status)"
else
  echo "shared_address_late_burst: FAIL, shared_address_a did not fire on the late burst, see $work/late.log"
  exit 1
fi
