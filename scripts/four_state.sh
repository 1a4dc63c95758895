#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail

cd "$(dirname "$0")/.."
source scripts/levels.sh

usage() {
  echo "usage: scripts/four_state.sh [--level LEVEL]... [--case NAME] [--out DIR]"
  echo "       LEVEL: stream_partition, concentrator (both by default), stream_partition_256 or concentrator_256"
  exit 1
}

levels=()
case_name=
out=build/four_state
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --level) levels+=("$2") ;;
    --case) case_name=$2 ;;
    --out) out=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[ ${#levels[@]} -gt 0 ] || levels=(stream_partition concentrator)

for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || { echo "four_state: FAIL, $tool is not installed"; exit 1; }
done

# Require Icarus 13, because version 12 rejects the labelled assertion in the RTL
version=$(iverilog -V 2>&1 | sed -n 1p)
echo "four_state: $version"
major=$(sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' <<< "$version")
[ -n "$major" ] && [ "$major" -ge 13 ] || { echo "four_state: FAIL, Icarus Verilog 13 or later is needed"; exit 1; }

# Kit models, read where they lie, the SRAM's by level below. FUNCTIONAL
# selects the SRAM's behavioural core without the timing checks.
[ -n "${PDK_ROOT:-}" ] || { echo "four_state: FAIL, PDK_ROOT is not set"; exit 1; }
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || { echo "four_state: FAIL, $file is missing"; exit 1; }
done

# Read the case, one plusarg a line
plusargs=()
if [ -n "$case_name" ]; then
  case_file=tests/cases/four_state_$case_name.plusargs
  [ -f "$case_file" ] || { echo "four_state: FAIL, $case_file is missing"; exit 1; }
  while read -r line || [ -n "$line" ]; do
    [ -z "$line" ] || [ "${line:0:1}" = "#" ] && continue
    [ "${line:0:1}" = "+" ] || { echo "four_state: FAIL, $case_file: '$line' is not a plusarg"; exit 1; }
    plusargs+=("$line")
  done < "$case_file"
  echo "four_state: case $case_name: ${plusargs[*]:-no plusargs}"
fi

run_seconds=${RUN_SECONDS:-300}
failed=()
for level in "${levels[@]}"; do
  work=$out/$level${case_name:+_$case_name}
  mkdir -p "$work"
  rm -f "$work/sim.vvp" "$work/compile.log" "$work/run.log"
  read_level four_state "$level" || exit 1

  # Take the bench of the level's module and the model of its SRAM, whose
  # depth the bench checks
  bench=scripts/four_state_${level_module}_tb.sv
  sram_model=$kit/sg13g2_sram/verilog/$level_sram.v
  words=$(sed -n 's/^RM_IHPSG13_2P_\([0-9]*\)x.*/\1/p' <<< "$level_sram")
  [ -n "$words" ] || { echo "four_state: FAIL, no depth in the SRAM name $level_sram"; exit 1; }
  for file in designs/$level.json "$bench" "$sram_model"; do
    [ -f "$file" ] || { echo "four_state: FAIL, $file is missing"; exit 1; }
  done
  list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/$level.json) \
    || { echo "four_state: FAIL, no file list in designs/$level.json"; exit 1; }
  mapfile -t sources <<< "$list"
  for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "four_state: FAIL, $file is missing"; exit 1; }
  done

  # Compile
  echo "four_state: $level: compiling ${#sources[@]} RTL files, the bench and the kit models with $level_sram into $work"
  status=0
  timeout 120 iverilog -g2012 -DFUNCTIONAL -DSRAM_WORDS=$words -s four_state_${level_module}_tb -o "$work/sim.vvp" \
    "${sources[@]}" "$bench" "${models[@]}" "$sram_model" > "$work/compile.log" 2>&1 || status=$?
  if [ $status -ne 0 ]; then
    [ $status -eq 124 ] && echo "four_state: $level: compile timed out after 120 s"
    grep -E ': error: |error\(s\)|sorry: .*not supported yet' "$work/compile.log" | awk '!seen[$0]++' | sed -n 1,20p \
      || tail -20 "$work/compile.log"
    echo "four_state: FAIL $level, Icarus did not compile it (exit $status, $work/compile.log)"
    failed+=("$level")
    continue
  fi
  echo "four_state: $level: compiled with $(grep -c -E 'warning|sorry' "$work/compile.log" || true) warnings and notes in compile.log"

  # Simulate
  echo "four_state: $level: simulating, time limit $run_seconds s"
  status=0
  timeout "$run_seconds" vvp -n "$work/sim.vvp" "${plusargs[@]}" 2>&1 | tee "$work/run.log" || status=$?
  if [ $status -eq 124 ]; then
    echo "four_state: FAIL $level, simulation timed out after $run_seconds s"
    failed+=("$level")
  elif [ $status -ne 0 ]; then
    echo "four_state: FAIL $level, vvp exit $status"
    failed+=("$level")
  elif grep -q -E '^(ERROR|FATAL)' "$work/run.log"; then
    echo "four_state: FAIL $level, the simulation reported an error"
    failed+=("$level")
  elif ! grep -q -x "four_state: PASS $level_module" "$work/run.log"; then
    echo "four_state: FAIL $level, no pass line in $work/run.log"
    failed+=("$level")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "four_state: FAIL (${failed[*]})"
  exit 1
fi
echo "four_state: PASS (${levels[*]})"
