#!/usr/bin/env bash
# Layout report
set -euo pipefail

cd "$(dirname "$0")/.."
source scripts/flat_inputs.sh

usage() {
  echo "usage: scripts/layout_report.sh --level LEVEL [--build DIR] [--source flow|signoff]"
  echo "         [--signoff DIR] [--stage NAME] [--case FILE] [--channels N] [--out DIR]"
  echo "       LEVEL: stream_partition, concentrator, stream_partition_256 or concentrator_256"
  exit 1
}

# Take --stage, --case and --channels out of the common options. The case
# is a Tcl file applied to the database before it is measured. A stage
# before 6_final has no clock trees or parasitics, so only its database is
# measured. --channels sets how many plain channels the floorplan must have.
case_file=
stage=6_final
channels=
arguments=()
while [ $# -gt 0 ]; do
  if [ "$1" = --case ] && [ $# -ge 2 ]; then
    case_file=$2
    shift 2
  elif [ "$1" = --stage ] && [ $# -ge 2 ]; then
    stage=$2
    shift 2
  elif [ "$1" = --channels ] && [ $# -ge 2 ]; then
    channels=$2
    shift 2
  else
    arguments+=("$1")
    shift
  fi
done
parse_flat_arguments layout_report "${arguments[@]}" --modes func --corners slow
command -v python3 >/dev/null || { echo "layout_report: FAIL, python3 is not installed"; exit 1; }

# Expect the plain channels of the level's floorplan: release 1.4's
# partition has one between the two SRAMs of each row, the derivative's one
# between its back-to-back pair, and a top one between each two of its four
# stacked partitions
if [ -z "$channels" ]; then
  channels=3
  if [ "$level" = stream_partition ]; then
    channels=2
  elif [ "$level_role" = partition ]; then
    channels=1
  fi
fi
[[ $channels =~ ^[0-9]+$ ]] || usage
echo "layout_report: $level must have $channels plain channels"
if [ -n "$case_file" ] && [ ! -f "$case_file" ]; then
  echo "layout_report: FAIL, $case_file is missing"
  exit 1
fi

table=$out/layout_report_$level.txt
work=$out/layout_report
mkdir -p "$work"
rm -f "$table" "$work/$level".*.tsv
failed=()

# Measure utilization, channels and spares
export PART=floorplan LEVEL=$level OUT=$build/$level DATABASE=$build/$level/$stage.odb THREADS=$threads CASE=$case_file
echo "layout_report: utilization, channels and spares of $DATABASE"
run_session layout_report openroad scripts/layout_report.tcl "$work" "$level.floorplan" || true
grep -q -x "layout_report: PASS $level.floorplan" "$work/$level.floorplan.log" || failed+=("$level.floorplan")

# Time the clock trees at slow in func on the flat design
export PART=clocks
rm -f "$work/$level.clocks.log"
if [ "$stage" != 6_final ]; then
  echo "layout_report: clock arrivals not measured at $stage"
elif flat_inputs layout_report func slow > "$work/$level.clocks.inputs"; then
  echo "layout_report: clock arrivals of $level, func at slow"
  run_session layout_report sta scripts/layout_report.tcl "$work" "$level.clocks" || true
  grep -q -x "layout_report: PASS $level.clocks" "$work/$level.clocks.log" || failed+=("$level.clocks")
else
  cat "$work/$level.clocks.inputs"
  failed+=("$level.clocks")
fi

# Compare with the targets and write the table
status=0
python3 - "$level" "$work" "$table" "$source_name" "$DATABASE" "$stage" "${failed[*]:-}" "$level_role" "$channels" <<'PYTHON' || status=$?
import glob, sys

level, work, table, source, database, stage, failed, role, expected_channels = sys.argv[1:]
final = stage == "6_final"
rows = []
for path in sorted(glob.glob(f"{work}/{level}.*.tsv")):
    rows += [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]

def unfinished(name):
    path = f"{work}/{name}.log"
    try:
        found = [line.strip() for line in open(path) if line.startswith(("flat: FAIL", "[ERROR", "Error"))]
    except OSError:
        found = [line.strip() for line in open(f"{work}/{name}.inputs")]
    return f"{name} did not finish: {'; '.join(found) or 'see ' + path}"

problems = [unfinished(name) for name in failed.split()]
if final:
    lines = [f"Layout report of {level}", f"Utilization, channels and spares of {database}. Clock arrivals by flat timing",
             f"at slow in func on the {source} netlists and parasitics. Sessions in {work}.", ""]
else:
    lines = [f"Layout report of {level} at {stage}", f"Utilization, channels and spares of {database}. Clock arrivals",
             f"are not measured before 6_final. Sessions in {work}.", ""]

def judge(ok, what):
    if not ok:
        problems.append(what)
    return "met" if ok else "MISSED"

# Utilization
lines.append("Utilization (standard cells without fill or tap, spares included, plus macros, over the core)")
for r in [r for r in rows if r[0] == "utilization"]:
    value = float(r[2])
    text = f"  {value:.2f}%: cells {r[3]} um2, SRAMs {r[4]} um2, partitions {r[5]} um2, core {r[6]} um2"
    if role == "partition" and not final:
        text += f"  target 52% on the final layout, not judged at {stage}"
    elif role == "partition":
        text += "  target 52% " + judge(abs(value - 52.0) < 0.5, f"utilization {value:.2f}% is not 52%")
    else:
        text += "  no target at the top"
    lines.append(text)
if not any(r[0] == "utilization" for r in rows):
    problems.append("no utilization figure")
lines.append("")

# Channels
lines.append("Plain channels, at most 45 um wide and without cells")
channels = [r for r in rows if r[0] == "channel"]
for r in channels:
    width, cells = float(r[2]), int(r[3])
    verdict = judge(width <= 45.0 and cells == 0, f"channel {r[1]}: {width:.2f} um, {cells} cells")
    lines.append(f"  {r[1]:44} {width:8.2f} um  {cells:5d} cells  {int(r[4]):5d} fill  {verdict}")
if len(channels) != int(expected_channels):
    problems.append(f"{len(channels)} channels measured, {expected_channels} expected")
lines.append("")

# Spare groups, their reach and their share of the standard-cell area
lines.append("Spare cells (groups of instances spare_<group>_<role>)")
spares = [r for r in rows if r[0] == "spares"]
reach = [r for r in rows if r[0] == "reach"]
if spares:
    groups, spare_cells, spare_area, cells, cell_area = int(spares[0][2]), int(spares[0][3]), float(spares[0][4]), int(spares[0][5]), float(spares[0][6])
    sizes = f", {spares[0][7]} cells each" if spares[0][7] == spares[0][8] else f", {spares[0][7]} to {spares[0][8]} cells each"
    lines.append(f"  {groups} groups{sizes if groups else ''}  at least one group "
                 + judge(groups > 0, "no spare group"))
    # Every group holds the same 15 cells: 2 flip-flops, 11 gates, 2 ties
    lines.append(f"  every group 15 cells  " + judge(spares[0][7] == spares[0][8] == "15", f"groups hold {spares[0][7]} to {spares[0][8]} cells, not 15"))
    lines.append(f"  spare cells {spare_cells}, {spare_area:.1f} um2")
    lines.append(f"  standard cells {cells}, {cell_area:.1f} um2 with spares, {cells - spare_cells}, {cell_area - spare_area:.1f} um2 without")
    if reach:
        distance = float(reach[0][2])
        lines.append(f"  farthest standard cell {distance:.1f} um from its nearest group centre ({reach[0][3]} at {reach[0][5]}, {reach[0][6]} um, group {reach[0][4]})"
                     f"  at most 200 um " + judge(distance <= 200.0, f"a standard cell lies {distance:.1f} um from the nearest spare group"))
    else:
        lines.append("  no group centre to measure the distance from  at most 200 um "
                     + judge(False, "no spare group to measure the distance from"))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    lines.append(f"  spares {share:.2f}% of the standard-cell area  1% to 4% "
                 + judge(1.0 <= share <= 4.0, f"spares are {share:.2f}% of the standard-cell area"))
else:
    problems.append("no spare figures")

# Spare outputs that keep a free Metal2 access, the tie cells' outputs apart
access = [r for r in rows if r[0] == "access"]
if access:
    total, free = int(access[0][2]), int(access[0][3])
    if total == 0:
        lines.append("  no spare output pin found  every output with a free access " + judge(False, "no spare output pin found"))
    else:
        lines.append(f"  spare outputs with a free access {free} of {total}  every output "
                     + judge(free == total, f"{total - free} spare outputs without a free access"))
    missing = [r for r in rows if r[0] == "access_missing"]
    for r in missing[:20]:
        lines.append(f"    {r[2]}: {r[3]}")
    if len(missing) > 20:
        lines.append(f"    and {len(missing) - 20} more")
else:
    problems.append("no spare access figures")
lines.append("")

# Clock trees, SRAM clock pins counted as sinks
sinks = [r for r in rows if r[0] == "sink"]
clocks = sorted({r[1] for r in sinks})
owners = sorted({r[2] for r in sinks})
partitions = [o for o in owners if o.startswith("u_partition_")] or ([level] if role == "partition" else [])
lines.append("Clock arrival at slow (ns), SRAM clock pins included, each midway between early and late")
if final:
    lines.append(f"  {'clock':10}{'sinks':34}{'count':>7}{'min':>8}{'mean':>8}{'max':>8}{'skew':>8}  target")

def figures(selected):
    values = [float(r[4]) for r in selected]
    return len(values), min(values), sum(values) / len(values), max(values)

for clock in clocks:
    clock_owners = sorted({r[2] for r in sinks if r[1] == clock})
    groups = [(owner, [r for r in sinks if r[1] == clock and r[2] == owner]) for owner in clock_owners]
    if len(clock_owners) > 1:
        groups.append(("whole block", [r for r in sinks if r[1] == clock]))
    for owner, selected in groups:
        if not selected:
            continue
        count, low, mean, high = figures(selected)
        skew = high - low
        notes = []
        if owner in partitions and clock in ("clk_core", "clk_fe"):
            notes.append("skew 0.6 " + judge(skew <= 0.6, f"{clock} skew {skew:.3f} ns in {owner}"))
        if owner == "whole block" or len(clock_owners) == 1:
            if clock == "clk_core":
                notes.append("skew 0.8 " + judge(skew <= 0.8, f"clk_core skew {skew:.3f} ns across the block"))
            if clock in ("clk_core", "clk_fe"):
                notes.append("insertion 5.1 " + judge(high <= 5.1, f"{clock} insertion {high:.3f} ns"))
            if clock == "clk_link":
                notes.append("insertion 2.5 to 2.7 " + judge(low >= 2.5 and high <= 2.7,
                             f"clk_link insertion {low:.3f} to {high:.3f} ns"))
        kinds = "+".join(sorted({r[3] for r in selected}))
        lines.append(f"  {clock:10}{owner + ' ' + kinds:34}{count:7d}{low:8.3f}{mean:8.3f}{high:8.3f}{skew:8.3f}  {', '.join(notes)}")
for clock in ("clk_core", "clk_fe") + (("clk_link",) if role == "top" else ()):
    if final and clock not in clocks:
        problems.append(f"no sink of {clock}")
sram_sinks = [r for r in sinks if r[3] == "sram"]
if final and len(sram_sinks) != 8 * max(1, len([o for o in owners if o.startswith("u_partition_")])):
    problems.append(f"{len(sram_sinks)} SRAM clock pins with an arrival")

# Compare the clk_fe and clk_core arrivals at the partitions' registers:
# clk_fe may lead or lag by up to 0.6 ns
fe_core_offset_early = 0.6
fe_core_offset_late = 0.6
core = [float(r[4]) for r in sinks if r[1] == "clk_core" and r[2] in partitions and r[3] == "register"]
fe = [float(r[4]) for r in sinks if r[1] == "clk_fe" and r[2] in partitions and r[3] == "register"]
if core and fe:
    offset = sum(fe) / len(fe) - sum(core) / len(core)
    lines.append(f"  clk_fe mean minus clk_core mean at the partitions' registers: {offset:+.3f} ns  "
                 f"within -{fe_core_offset_early} to +{fe_core_offset_late} ns "
                 + judge(-fe_core_offset_early <= offset <= fe_core_offset_late,
                         f"clk_fe mean is {offset:+.3f} ns from clk_core mean at the partitions' registers"))
elif final:
    problems.append("no clk_fe or clk_core register arrival in the partitions")
if not final:
    lines.append(f"  not measured at {stage}")
lines.append("")

for problem in problems:
    lines.append(f"layout_report: FAIL {problem}")
lines.append(f"layout_report: {'FAIL' if problems else 'PASS'} {level}{'' if final else ' at ' + stage}")
open(table, "w").write("\n".join(lines) + "\n")
sys.exit(1 if problems else 0)
PYTHON
cat "$table"
exit $status
