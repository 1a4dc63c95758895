#!/usr/bin/env bash
# Fault bench against a damaged copy of the RTL
#
# Builds tb/concentrator_fault_tb.sv on a copy of the RTL in which the error
# flag of stream b no longer yields to a failed parity or epoch check (the
# change of mutant 28, applied to stream b of every partition), runs
# +test=stored_error and passes only when the bench reports BENCH FAIL.
# Run from the repository root: tests/cases/fault_bench_bad_input.sh [WORK_DIR]
set -euo pipefail

root=$(pwd)
work=${1:-${TMPDIR:-/tmp}/fault_bench_bad_input}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Copy the RTL and damage the reader
echo "fault_bench_bad_input: copying the RTL to $work"
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"
python3 - "$work/rtl/burst_reader.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
call = "assign {keep_b, error_b, check_b} = judge(mask[1], first_pass_b & first_block & (data_crossing < first_tag_b), block[6], data_b_lo, data_b_hi);"
blind = "assign {keep_b, error_b, check_b} = judge(mask[1], first_pass_b & first_block & (data_crossing < first_tag_b), block[6], data_b_lo, data_b_hi)" \
        " | {1'b0, mask[1] & data_b_hi[16], 1'b0};"
if text.count(call) != 1:
    sys.exit("fault_bench_bad_input: FAIL, the stream b call of judge was not found once in burst_reader.sv")
open(path, "w").write(text.replace(call, blind))
PY

# Stand in for the root multiplexer cell, which the kit models only with UDPs
cat > "$work/cells.v" <<'V'
module sg13g2_mux2_2(output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
V

# Build the bench on the damaged copy
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/concentrator.json'))['files']))")
sources=()
for file in $files; do sources+=("$work/$file"); done
echo "fault_bench_bad_input: building"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
  --Mdir "$work/obj" --top-module concentrator_fault_tb -o bench -j 2 \
  "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$work/cells.v" \
  "${sources[@]}" "$root/tb/concentrator_fault_tb.sv" > "$work/build.log" 2>&1 \
  || { echo "fault_bench_bad_input: FAIL, the build failed, see $work/build.log"; exit 1; }

# Run it and expect the bench to fail
echo "fault_bench_bad_input: running +test=stored_error"
"$work/obj/bench" +test=stored_error +period_ns=8.332 > "$work/run.log" 2>&1 || true
grep -E "differs|header|BENCH" "$work/run.log" | grep -v matched || true
if [ "$(grep -E '^BENCH (PASS|FAIL)$' "$work/run.log" | tail -1)" = "BENCH FAIL" ]; then
  echo "fault_bench_bad_input: PASS, the bench rejects the damaged RTL"
else
  echo "fault_bench_bad_input: FAIL, the bench did not report BENCH FAIL, see $work/run.log"
  exit 1
fi
