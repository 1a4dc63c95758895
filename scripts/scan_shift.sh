#!/usr/bin/env bash
# Scan shift simulation of a placed level
set -euo pipefail

level=${LEVEL:?}
out=${OUT:?}
stage=${STAGE:-3_place}
threads=${THREADS:-4}
# SCAN_WORK puts the simulation beside a build that must stay as it is
out=$(realpath -m "$out")
work=$(realpath -m "${SCAN_WORK:-$out/scan_shift}")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
export TMPDIR=/tmp TERM=xterm
mkdir -p "$work"
echo "scan_shift: $level from $out/$stage.odb into $work"

for tool in openroad yosys verilator; do
  command -v $tool >/dev/null || { echo "scan_shift: FAIL, $tool is not installed"; exit 1; }
done
cd "$(dirname "$0")/.."
source scripts/levels.sh
read_level scan_shift "$level" || exit 1

# The top's chains 0 to 19 run through the partition netlist
designs=("$level:$out")
if [ "$level_role" = top ]; then
  designs+=("$level_partition:${PARTITION:-$(dirname "$out")/$level_partition}")
fi

# Write each placed netlist and read its chain lengths
netlists=()
for entry in "${designs[@]}"; do
  design=${entry%%:*}
  folder=${entry#*:}
  for file in "$folder/$stage.odb" "$folder/scan_chains.rpt"; do
    [ -f "$file" ] || { echo "scan_shift: FAIL, $file is missing"; exit 1; }
  done
  echo "read_db $folder/$stage.odb" > "$work/$design.netlist.tcl"
  echo "write_verilog $work/$design.v" >> "$work/$design.netlist.tcl"
  echo "scan_shift: writing $work/$design.v"
  openroad -exit -no_init -threads "$threads" "$work/$design.netlist.tcl" > "$work/$design.netlist.log" 2>&1 \
    || { echo "scan_shift: FAIL, netlist of $design not written"; tail "$work/$design.netlist.log"; exit 1; }
  netlists+=("$work/$design.v")
  awk '/^[0-9]+ +clk_/ { print $1, $(NF-1) }' "$folder/scan_chains.rpt" > "$work/$design.lengths"
  [ -s "$work/$design.lengths" ] || { echo "scan_shift: FAIL, no chain table in $folder/scan_chains.rpt"; exit 1; }
done

# Chain lengths by top-level chain number, a partition's own repeated for each copy
python3 - "$level" "$work" "$level_role" "$level_partition" <<'PYTHON'
import sys
level, work, role, partition = sys.argv[1:]
own = dict(tuple(map(int, line.split())) for line in open(f"{work}/{level}.lengths"))
lengths = dict(own)
if role == "top":
    inner = dict(tuple(map(int, line.split())) for line in open(f"{work}/{partition}.lengths"))
    for partition in range(4):
        for chain, length in inner.items():
            lengths[5 * partition + chain] = length
if sorted(lengths) != list(range(len(lengths))):
    sys.exit(f"scan_shift: FAIL, chains {sorted(lengths)} are not numbered from 0")
with open(f"{work}/lengths.hex", "w") as handle:
    for chain in sorted(lengths):
        handle.write(f"{lengths[chain]:x}\n")
with open(f"{work}/sizes", "w") as handle:
    handle.write(f"{len(lengths)} {max(lengths.values()) + 256}\n")
PYTHON
read chains cycles < "$work/sizes"
echo "scan_shift: $chains chains, longest $((cycles - 256)) flops"

# Cell models from the kit's Liberty. The clock gate has no function there,
# so its model is our own.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
yosys -q -p "read_liberty -lib $kit/sg13g2_sram/lib/${level_sram}_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $work/sram.v"

# Build and run
defines=(-DCHAINS=$chains -DCYCLES=$cycles "-DLENGTHS=\"$work/lengths.hex\"" -DMODULE=$level_module)
[ "$level_role" = top ] && defines+=(-DTOP)
echo "scan_shift: building with Verilator"
verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-UNOPTFLAT "${defines[@]}" --top-module scan_shift_tb \
  -Mdir "$work/obj" "$work/cells.v" scripts/scan_shift_cells.v "$work/sram.v" "${netlists[@]}" \
  scripts/scan_shift_tb.sv > "$work/build.log" 2>&1 \
  || { echo "scan_shift: FAIL, Verilator build failed"; tail -20 "$work/build.log"; exit 1; }
echo "scan_shift: shifting"
"$work/obj/Vscan_shift_tb" | tee "$work/run.log"
grep -q '^scan_shift: PASS' "$work/run.log" || { echo "scan_shift: FAIL"; exit 1; }
