#!/usr/bin/env bash
# Hold report
set -euo pipefail

cd "$(dirname "$0")/.."
source scripts/flat_inputs.sh

usage() {
  echo "usage: scripts/hold_report.sh --level stream_partition|concentrator [--build DIR] [--source flow|signoff]"
  echo "         [--signoff DIR] [--modes 'func shift'] [--corners 'slow typ fast'] [--sdc FILE] [--out DIR]"
  exit 1
}
parse_flat_arguments hold_report "$@"
command -v python3 >/dev/null || { echo "hold_report: FAIL, python3 is not installed"; exit 1; }

table=$out/hold_report_$level.txt
work=$out/hold_report/$level
mkdir -p "$work"
rm -f "$table" "$work"/*.tsv

# Measure the hold buffers of each level
levels=stream_partition
[ "$level" = concentrator ] && levels="stream_partition concentrator"
failed=()
for area_level in $levels; do
  export PART=area LEVEL=$area_level OUT=$build/$area_level DATABASE=$build/$area_level/6_final.odb THREADS=$threads
  echo "hold_report: hold buffers of $area_level"
  run_session hold_report openroad scripts/hold_report.tcl "$work" "$area_level.area" || true
  grep -q -x "hold_report: PASS $area_level.area" "$work/$area_level.area.log" || failed+=("$area_level.area")
done

# Time each mode and corner in a session of its own
export PART=timing
for mode in $modes; do
  for corner in $corners; do
    name=$level.$mode.$corner
    rm -f "$work/$name.log"
    if ! flat_inputs hold_report "$mode" "$corner" > "$work/$name.inputs"; then
      cat "$work/$name.inputs"
      failed+=("$name")
      continue
    fi
    echo "hold_report: $name"
    run_session hold_report sta scripts/hold_report.tcl "$work" "$name" || true
    grep -q -x "hold_report: PASS $name" "$work/$name.log" || failed+=("$name")
  done
done

# Write the table
status=0
python3 - "$level" "$work" "$table" "$source_name" "$modes" "$corners" "${failed[*]:-}" <<'PYTHON' || status=$?
import glob, sys

level, work, table, source, modes, corners, failed = sys.argv[1:]
modes, corners, failed = modes.split(), corners.split(), failed.split()
budget = 10.0
rows = []
for path in sorted(glob.glob(f"{work}/*.tsv")):
    rows += [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]

def slack(value):
    return float(value) if value not in ("-", "tied") else None

lines = [f"Hold report of {level}", f"Flat timing on the {source} netlists and parasitics, worst hold slack in ns. Sessions in {work}.", ""]

def unfinished(name):
    path = f"{work}/{name}.log"
    try:
        found = [line.strip() for line in open(path) if line.startswith(("flat: FAIL", "[ERROR", "Error"))]
    except OSError:
        found = [line.strip() for line in open(f"{work}/{name}.inputs")]
    return f"{name} did not finish: {'; '.join(found) or 'see ' + path}"

problems = [unfinished(name) for name in failed]

def section(title, kind, keys, columns, counted=None):
    lines.append(title)
    header = f"{'':34}" + "".join(f"{mode + ' ' + corner:>12}" for mode, corner in columns)
    lines.append(header + (f"{counted:>8}" if counted else "") + "  worst endpoint")
    for key in keys:
        cells, count, worst = [], 0, None
        for mode, corner in columns:
            found = [r for r in rows if r[0] == kind and r[1] == key and r[2] == mode and r[3] == corner]
            if not found:
                cells.append(f"{'-':>12}")
                continue
            value = found[0][4]
            count = max(count, int(found[0][5]))
            cells.append(f"{value:>12}")
            if slack(value) is not None:
                if slack(value) < 0:
                    problems.append(f"{kind} {key} {mode} {corner}: hold slack {value} ns at {found[0][6]}")
                if worst is None or slack(value) < slack(worst[4]):
                    worst = found[0]
        end = f"  {worst[6]} ({worst[2]} {worst[3]})" if worst else ""
        lines.append(f"{key:34}" + "".join(cells) + (f"{count:>8}" if counted else "") + end)
    lines.append("")

# Report the clock pairs
pairs = sorted({r[1] for r in rows if r[0] == "pair"})
section("Clock pairs (launch -> capture)", "pair", pairs,
        [(mode, corner) for mode in modes for corner in corners])

# Report the SRAM input pins by group
groups = ["A_ADDR", "A_DIN", "A_BM", "A_MEN A_WEN A_REN", "B_ADDR", "B_DIN", "B_BM", "B_MEN B_WEN B_REN"]
section("SRAM input pins by group (timed: pins with a hold check, tied: every pin driven by a constant)", "sram", groups,
        [(mode, corner) for mode in modes for corner in corners], "timed")
for group in groups:
    if not any(r[0] == "sram" and r[1] == group for r in rows):
        problems.append(f"SRAM group {group} has no result")

# Report the scan links in shift
if "shift" in modes:
    expected = ["within a partition chain", "scan_in port to a partition chain", "partition chain to scan_out port"]
    if level == "concentrator":
        expected += ["within a top chain", "through the lockup latch", "scan_in port to a top chain", "top chain to scan_out port"]
    shown = expected + (["top flop to a partition chain", "partition chain to a top flop"] if level == "concentrator" else [])
    links = shown + sorted({r[1] for r in rows if r[0] == "scan"} - set(shown))
    title = "Scan links in shift (paths: endpoints of the link"
    title += ", links between a partition chain and a port pass the partition pins)" if level == "concentrator" else ")"
    section(title, "scan", links,
            [("shift", corner) for corner in corners], "paths")
    for link in expected:
        for corner in corners:
            if not any(r[0] == "scan" and r[1] == link and r[3] == corner for r in rows):
                problems.append(f"scan link '{link}' has no timed path at {corner}")

# Report the hold buffers of each level
lines.append(f"Hold buffers (hold repair's hold*, the ECO's eco_delay*) against standard-cell area, budget {budget:.0f}%")
lines.append(f"{'level':18}{'cells':>8}{'area um2':>12}{'cells um2':>12}{'share':>9}  other delay cells  database")
for r in rows:
    if r[0] != "area":
        continue
    share = 100.0 * float(r[3]) / float(r[4])
    lines.append(f"{r[1]:18}{r[2]:>8}{float(r[3]):>12.0f}{float(r[4]):>12.0f}{share:>8.2f}%  {r[5]:>17}  {r[6]}")
    if share > budget:
        problems.append(f"{r[1]}: hold buffers {share:.2f}% of the standard-cell area, over {budget:.0f}%")
for name in ["stream_partition", "concentrator"] if level == "concentrator" else ["stream_partition"]:
    if not any(r[0] == "area" and r[1] == name for r in rows):
        problems.append(f"{name}: no hold-buffer area")
lines.append("")

for problem in problems:
    lines.append(f"hold_report: FAIL {problem}")
lines.append(f"hold_report: {'FAIL' if problems else 'PASS'} {level}")
open(table, "w").write("\n".join(lines) + "\n")
sys.exit(1 if problems else 0)
PYTHON
cat "$table"
exit $status
