#!/usr/bin/env bash
# Extra testbenches of a level in Verilator
# Usage: tb/run_benches.sh OUT_DIR LEVEL...
set -euo pipefail

out=$1
shift
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# Stand in for the root multiplexer cell, which the kit models only with UDPs
cat > "$out/cells.v" <<'V'
module sg13g2_mux2_2(output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
V

failed=0
passed=0
for level in "$@"; do

  # List the level's RTL, SRAM model and extra benches, one bench a line
  benches=$(python3 - "$level" <<'PY'
import json
import sys
import tomllib

level = sys.argv[1]
design = json.load(open(f"designs/{level}.json"))
config = tomllib.load(open(f"signoff/{level}.toml", "rb"))
srams = [name for name in design["macros"] if name.startswith("RM_IHPSG13_")]
for bench in config.get("extra_bench", []):
    print("|".join([bench["top"], " ".join(srams), " ".join(design["files"]),
                    " ".join(bench["files"]), " ".join(bench["plusargs"])]))
PY
)

  while IFS='|' read -r top srams rtl files plusargs; do
    [ -n "$top" ] || continue
    work="$out/$level/$top"
    models=()
    for sram in $srams; do
      models+=("$kit/$sram.v")
    done

    # Build the bench
    echo "benches: $level $top: building"
    mkdir -p "$work"
    # shellcheck disable=SC2086
    if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -DFUNCTIONAL --output-split-cfuncs 1000 --Mdir "$work/obj" --top-module "$top" -o bench -j 4 \
        "${models[@]}" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$out/cells.v" \
        $rtl $files > "$work/build.log" 2>&1; then
      echo "benches: $level $top: FAIL, the build failed, see $work/build.log"
      failed=$((failed + 1))
      continue
    fi

    # Run each plusargs entry
    for run in $plusargs; do
      name=${run#+}
      log="$work/${name//[=\/]/_}.log"
      status=0
      "$work/obj/bench" "$run" +period_ns=8.332 > "$log" 2>&1 || status=$?
      last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1 || true)
      if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e '^BENCH FAIL' -e '%Error' "$log"; then
        echo "benches: $level $top $run: BENCH PASS"
        passed=$((passed + 1))
      else
        grep -e '^bench: .*\(expected\|instead\|failed\|never\|differs\|watchdog\)' -e '%Error' "$log" | head -4 || true
        echo "benches: $level $top $run: FAIL, see $log"
        failed=$((failed + 1))
      fi
    done
  done <<< "$benches"
done

echo "benches: $passed runs passed, $failed failed"
[ "$failed" -eq 0 ]
