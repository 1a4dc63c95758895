#!/usr/bin/env bash
# Hold report
set -euo pipefail

cd "$(dirname "$0")/.."
source scripts/flat_inputs.sh

usage() {
  echo "usage: scripts/hold_report.sh --level LEVEL [--build DIR] [--source flow|signoff]"
  echo "         [--signoff DIR] [--modes 'func shift'] [--corners 'slow typ fast'] [--sdc FILE] [--out DIR]"
  echo "         [--document FILE]"
  echo "       LEVEL: stream_partition, concentrator, stream_partition_256 or concentrator_256"
  exit 1
}

# Take out the document option before the common ones are read
document=
arguments=()
while [ $# -gt 0 ]; do
  if [ "$1" = --document ]; then
    [ $# -ge 2 ] || usage
    document=$2
    shift 2
  else
    arguments+=("$1")
    shift
  fi
done
parse_flat_arguments hold_report "${arguments[@]}"
command -v python3 >/dev/null || { echo "hold_report: FAIL, python3 is not installed"; exit 1; }

# Name the sign-off runs and the checkout that the document comes from.
# The document itself is left out of the dirty check, so that writing it
# again does not mark the next one.
runs=$signoff_dir/$level
[ "$level_role" = top ] && runs="$signoff_dir/$level $signoff_dir/$level_partition"
commit=
if [ -n "$document" ]; then
  if [ "$source_name" != signoff ]; then
    echo "hold_report: FAIL, --document needs --source signoff"
    exit 1
  fi
  for run in $runs; do
    [ -d "$run" ] || { echo "hold_report: FAIL, sign-off run $run is missing"; exit 1; }
  done

  # Keep each level's page apart, since the base and the derivative share
  # the document folder and a chip team reads the page by its file name
  if [ -f "$document" ]; then
    owner=$(sed -n 's/^ *scripts\/hold_report.sh --level \([^ ]*\) .*/\1/p' "$document" | head -n 1)
    suggestion=doc/hold_report_$level.rst
    [ "$level_role" = top ] && suggestion=doc/hold_report${level#"$level_module"}.rst
    if [ -n "$owner" ] && [ "$owner" != "$level" ]; then
      echo "hold_report: FAIL, $document is the page of $owner; give $level a document of its own, such as $suggestion"
      exit 1
    fi
  fi
  commit=$(git rev-parse --short HEAD) || { echo "hold_report: FAIL, no git checkout here"; exit 1; }
  document_path=$(realpath -m --relative-to=. "$document")
  changes=(git status --porcelain -- .)
  [[ $document_path == ../* ]] || changes+=(":(exclude)$document_path")
  changed=$("${changes[@]}") || { echo "hold_report: FAIL, git status did not run"; exit 1; }
  [ -z "$changed" ] || commit=$commit-dirty
  echo "hold_report: document $document from $runs, checkout $commit"
fi

table=$out/hold_report_$level.txt
work=$out/hold_report/$level
mkdir -p "$work"
rm -f "$table" "$work"/*.tsv

# Measure the hold buffers of each level on its final database
levels=$level_partition
[ "$level_role" = top ] && levels="$level_partition $level"
failed=()
for area_level in $levels; do
  database=$build/$area_level/6_final.odb
  [ "$source_name" = signoff ] && database=$signoff_dir/$area_level/layout/final.odb
  export PART=area LEVEL=$area_level OUT=$build/$area_level DATABASE=$database THREADS=$threads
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

# Write the tables, and the document when asked
status=0
python3 - "$level" "$work" "$table" "$source_name" "$modes" "$corners" "${failed[*]:-}" "$document" "$commit" "$runs" \
  "$level_role" "$level_partition" "$level_sram" <<'PYTHON' || status=$?
import glob, os, sys

level, work, table, source, modes, corners, failed, document, commit, runs, role, partition, sram = sys.argv[1:]
modes, corners, failed, runs = modes.split(), corners.split(), failed.split(), runs.split()
budget = 10.0
corner_names = {"slow": "slow", "typ": "typical", "fast": "fast"}
levels = [partition, level] if role == "top" else [partition]
sessions = [(mode, corner) for mode in modes for corner in corners]

# Errors stop the document, misses are written into it
errors, misses, miss_paths = [], [], []

def unfinished(name):
    path = f"{work}/{name}.log"
    try:
        found = [line.strip() for line in open(path) if line.startswith(("flat: FAIL", "[ERROR", "Error"))]
    except OSError:
        found = [line.strip() for line in open(f"{work}/{name}.inputs")]
    return f"{name} did not finish: {'; '.join(found) or 'see ' + path}"

errors += [unfinished(name) for name in failed]

# Read every row of the sessions and check each field
fields = {"inputs": 10, "pair": 8, "sram": 10, "scan": 8, "area": 7}
rows = {kind: [] for kind in fields}
seen = set()
for path in sorted(glob.glob(f"{work}/*.tsv")):
    for number, line in enumerate(open(path), 1):
        values = line.rstrip("\n").split("\t")
        try:
            kind = values[0]
            if kind not in fields or len(values) != fields[kind] or "" in values:
                raise ValueError
            if kind == "area":
                row = dict(level=values[1], cells=int(values[2]), hold_area=float(values[3]),
                           cell_area=float(values[4]), other=int(values[5]), database=values[6])
                if row["level"] not in levels or row["cell_area"] <= 0 or row["hold_area"] < 0 or row["cells"] < 0:
                    raise ValueError
                identity = (kind, row["level"])
            elif kind == "inputs":
                row = dict(level=values[1], mode=values[2], corner=values[3], sdc=values[4],
                           libraries=values[5].split(), netlist=values[6], spef=values[7],
                           partition_netlist=values[8], partition_spef=values[9])
                if row["level"] != level or (row["mode"], row["corner"]) not in sessions:
                    raise ValueError
                identity = (kind, row["mode"], row["corner"])
            else:
                row = dict(key=values[1], mode=values[2], corner=values[3])
                if (row["mode"], row["corner"]) not in sessions:
                    raise ValueError
                row["slack"] = None if kind == "sram" and values[4] == "-" else float(values[4])
                if kind == "sram":
                    row.update(pins=int(values[5]), timed=int(values[6]), tied=int(values[7]),
                               endpoint=values[8], startpoint=values[9])
                    if min(row["pins"], row["timed"], row["tied"]) < 0 or (row["slack"] is None) != (row["timed"] == 0):
                        raise ValueError
                else:
                    row.update(count=int(values[5]), endpoint=values[6], startpoint=values[7])
                    if row["count"] < 1:
                        raise ValueError
                identity = (kind, row["key"], row["mode"], row["corner"])
        except (ValueError, IndexError):
            errors.append(f"{path} line {number} is not understood: {line.rstrip()!r}")
            continue
        if identity in seen:
            errors.append(f"{path} line {number} repeats a row: {line.rstrip()!r}")
            continue
        seen.add(identity)
        rows[kind].append(row)

def ordered(values):
    return list(dict.fromkeys(values))

def find(kind, key, mode, corner):
    found = [r for r in rows[kind] if r["key"] == key and r["mode"] == mode and r["corner"] == corner]
    return found[0] if found else None

# Check that no section came back empty from a session that finished
finished = [(mode, corner) for mode, corner in sessions if f"{level}.{mode}.{corner}" not in failed]
for mode, corner in finished:
    if not any(r["mode"] == mode and r["corner"] == corner for r in rows["inputs"]):
        errors.append(f"{mode} {corner}: the session names no inputs")
    if not any(r["mode"] == mode and r["corner"] == corner for r in rows["pair"]):
        errors.append(f"{mode} {corner}: no clock pair has a hold path")
groups = ordered(r["key"] for r in rows["sram"])
if not groups and finished:
    errors.append("no SRAM pin group was reported")
for mode, corner in finished:
    for group in groups:
        row = find("sram", group, mode, corner)
        if row is None:
            errors.append(f"{mode} {corner}: SRAM group {group} has no result")
        elif row["timed"] + row["tied"] != row["pins"]:
            errors.append(f"{mode} {corner}: SRAM group {group} has {row['pins']} pins, "
                          f"{row['timed']} timed and {row['tied']} tied")
expected_links = ["within a partition chain", "input port to a partition chain", "partition chain to output port"]
if role == "top":
    expected_links += ["within a top chain", "input port to a top chain", "top chain to output port", "through the lockup latch"]
links = expected_links + ordered(r["key"] for r in rows["scan"] if r["key"] not in expected_links)
for mode, corner in finished:
    if mode != "shift":
        continue
    for link in expected_links:
        if find("scan", link, mode, corner) is None:
            errors.append(f"shift {corner}: no hold path on the scan link '{link}'")
for name in levels:
    if not any(r["level"] == name for r in rows["area"]) and f"{name}.area" not in failed:
        errors.append(f"{name}: no hold-buffer area")

def text(slack):
    return "none" if slack is None else f"{slack:.3f}"

def worst_of(found):
    timed = [r for r in found if r["slack"] is not None]
    return min(timed, key=lambda r: r["slack"]) if timed else None

def span(values):
    values = sorted(set(values))
    return "none" if not values else str(values[0]) if len(values) == 1 else f"{values[0]} to {values[-1]}"

# Gather each table row, its slack by column and where it misses
def gather(kind, key, columns, describe, describe_rst):
    found = [find(kind, key, mode, corner) for mode, corner in columns]
    row = dict(key=key, cells=[None if r is None else r["slack"] for r in found],
               found=[r for r in found if r is not None], missed=[])
    for (mode, corner), r in zip(columns, found):
        if r is not None and r["slack"] is not None and r["slack"] < 0:
            row["missed"].append(f"{mode} {corner_names[corner]}" if kind == "sram" else corner_names[corner])
            misses.append(f"{describe} in {mode} at {corner}: {r['slack']:.3f} ns from {r['startpoint']} to {r['endpoint']}")
            miss_paths.append(f"{describe_rst} in ``{mode}`` at the {corner_names[corner]} corner: {r['slack']:.3f} ns "
                              f"from ``{r['startpoint']}`` to ``{r['endpoint']}``")
    row["worst"] = worst_of(row["found"])
    return row

def verdict(row):
    if row["missed"]:
        return "misses at " + ", ".join(row["missed"])
    if not row["found"]:
        return "no path"
    return "met" if row["worst"] else "tied"

pair_rows = []
for mode in modes:
    for key in ordered(r["key"] for r in rows["pair"] if r["mode"] == mode):
        row = gather("pair", key, [(mode, corner) for corner in corners], f"clock pair {key}", f"Clock pair ``{key}``")
        row["mode"] = mode
        row["count"] = span(r["count"] for r in row["found"])
        pair_rows.append(row)

sram_rows = []
for group in groups:
    row = gather("sram", group, sessions, f"SRAM pins {group}", f"SRAM pins ``{group}``")
    row["pins"] = span(r["pins"] for r in row["found"])
    row["timed"] = span(r["timed"] for r in row["found"])
    row["tied"] = span(r["tied"] for r in row["found"])
    sram_rows.append(row)

scan_columns = [("shift", corner) for corner in corners]
scan_rows = []
if "shift" in modes:
    for link in links:
        row = gather("scan", link, scan_columns, f"scan link {link}", f"Scan link {link}")
        row["count"] = span(r["count"] for r in row["found"])
        row["crossing"] = "yes" if role == "top" and "partition" in link and "within" not in link else "no"
        scan_rows.append(row)

area_rows = []
for r in sorted(rows["area"], key=lambda r: levels.index(r["level"])):
    share = 100.0 * r["hold_area"] / r["cell_area"]
    area_rows.append(dict(r, share=share, result="met" if share <= budget else "over budget"))
    if share > budget:
        misses.append(f"{r['level']}: hold buffers {share:.2f}% of the standard-cell area, over {budget:.0f}%")
        miss_paths.append(f"Hold buffers of ``{r['level']}``: {share:.2f}% of the standard-cell area, over {budget:.0f}%")

summary = {}
for mode, corner in finished:
    found = [r for r in rows["pair"] if r["mode"] == mode and r["corner"] == corner]
    if found:
        summary[mode, corner] = min(found, key=lambda r: r["slack"])

# Write the text tables
lines = [f"Hold report of {level}",
         f"Flat timing on the {source} netlists and parasitics, worst hold slack in ns. Sessions in {work}.", ""]

def worst_text(row, with_mode=True):
    worst = row["worst"]
    if worst is None:
        return ""
    return f"  {worst['endpoint']} ({worst['mode'] + ' ' if with_mode else ''}{worst['corner']})"

lines.append("Worst hold slack")
lines.append(f"{'':34}" + "".join(f"{corner:>12}" for corner in corners))
for mode in modes:
    lines.append(f"{mode:34}" + "".join(f"{text(summary[mode, corner]['slack']) if (mode, corner) in summary else '-':>12}" for corner in corners))
lines.append("")

lines.append("Clock pairs (launch -> capture)")
lines.append(f"{'':34}{'mode':>8}" + "".join(f"{corner:>12}" for corner in corners) + f"{'endpoints':>12}  worst endpoint")
for row in pair_rows:
    lines.append(f"{row['key']:34}{row['mode']:>8}" + "".join(f"{text(cell):>12}" for cell in row["cells"])
                 + f"{row['count']:>12}" + worst_text(row, False))
lines.append("")

lines.append("SRAM input pins by group (timed: pins with a hold check, tied: pins driven by a constant)")
lines.append(f"{'':16}" + "".join(f"{mode + ' ' + corner:>12}" for mode, corner in sessions)
             + f"{'pins':>7}{'timed':>7}{'tied':>7}  worst endpoint")
for row in sram_rows:
    cells = ["tied" if cell is None and row["found"] and not row["worst"] else text(cell) for cell in row["cells"]]
    lines.append(f"{row['key']:16}" + "".join(f"{cell:>12}" for cell in cells)
                 + f"{row['pins']:>7}{row['timed']:>7}{row['tied']:>7}" + worst_text(row))
lines.append("")

if scan_rows:
    lines.append("Scan links in shift (paths: endpoints of the link; partition pins: the link passes a partition pin)")
    lines.append(f"{'':34}" + "".join(f"{'shift ' + corner:>12}" for corner in corners)
                 + f"{'paths':>8}{'pins':>6}  worst endpoint")
    for row in scan_rows:
        lines.append(f"{row['key']:34}" + "".join(f"{text(cell):>12}" for cell in row["cells"])
                     + f"{row['count']:>8}{row['crossing']:>6}" + worst_text(row))
    lines.append("")

lines.append(f"Hold buffers (hold repair's hold*, the ECO's eco_delay*) against standard-cell area, budget {budget:.0f}%")
lines.append(f"{'level':18}{'cells':>8}{'area um2':>12}{'cells um2':>12}{'share':>9}  other delay cells  database")
for r in area_rows:
    lines.append(f"{r['level']:18}{r['cells']:>8}{r['hold_area']:>12.0f}{r['cell_area']:>12.0f}{r['share']:>8.2f}%  {r['other']:>17}  {r['database']}")
lines.append("")

for problem in errors + misses:
    lines.append(f"hold_report: FAIL {problem}")
if errors and document:
    lines.append(f"hold_report: {document} is not written, since the report is incomplete")
lines.append(f"hold_report: {'FAIL' if errors or misses else 'PASS'} {level}")
open(table, "w").write("\n".join(lines) + "\n")

if errors or not document:
    sys.exit(1 if errors or misses else 0)

# Write the document
def short(path):
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        root = os.environ.get(variable, "").rstrip("/")
        if root and path.startswith(root + "/"):
            return f"${variable}{path[len(root):]}"
    return path

def literal(name):
    return f"``{name}``"

def list_table(header, body):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + body:
        out += [("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(cells)]
    return out + [""]

def place(row, with_mode=True):
    worst = row["worst"]
    if worst is None:
        return "none"
    return f"{literal(worst['endpoint'])} ({worst['mode'] + ' ' if with_mode else ''}{corner_names[worst['corner']]})"

run_names = " and ".join(runs)
page = [f".. Generated by scripts/hold_report.sh from the sign-off runs in {run_names} "
        f"at checkout {commit}. It must not be edited by hand.", ""]
page += ["Hold report", "===========", ""]
blocks = f"the top and its four ``{partition}`` copies" if role == "top" else "the partition"
page += [f"The ``{level}`` block is timed for hold flat over {blocks}, on the netlists and extracted parasitics "
         f"that sign-off wrote in {' and '.join(literal(run) for run in runs)}. "
         f"The timing scripts are those of checkout ``{commit}``. "
         f"The {' and '.join(literal(mode) for mode in modes)} {'modes are' if len(modes) > 1 else 'mode is'} "
         f"timed with {'their' if len(modes) > 1 else 'its'} own constraints at the "
         f"{' and '.join(', '.join(corner_names[corner] for corner in corners).rsplit(', ', 1))} "
         f"{'corners' if len(corners) > 1 else 'corner'}, each mode and corner in a session of its own, "
         "with propagated clocks on the routed trees. "
         "Slack is in ns and includes the hold uncertainty of the constraints. "
         "Removal checks at reset pins are not counted. "
         "A row misses when its slack is below zero.", ""]
count = len(pair_rows + sram_rows + scan_rows + area_rows)
missing = [row for row in pair_rows + sram_rows + scan_rows if row["missed"]] + [r for r in area_rows if r["result"] != "met"]
if missing:
    page += [f"{len(missing)} of the {count} rows in the tables of clock pairs, SRAM pins, scan links and hold buffers "
             "miss, so hold is not closed on these runs.", ""]
else:
    page += [f"Every one of the {count} rows in the tables of clock pairs, SRAM pins, scan links and hold buffers "
             "meets its target.", ""]

page += ["The worst hold slack of each mode and corner:", ""]
body = []
for mode in modes:
    cells = [text(summary[mode, corner]["slack"]) for corner in corners]
    missed = [corner_names[corner] for corner in corners if summary[mode, corner]["slack"] < 0]
    body.append([literal(mode)] + cells + ["misses at " + ", ".join(missed) if missed else "met"])
page += list_table(["Mode"] + [corner_names[corner] for corner in corners] + ["Result"], body)

page += ["Clock pairs", "-----------", "",
         "Every pair of launch and capture clocks with a hold path is listed, with the number of endpoints "
         "that it reaches. In ``shift`` every tree is fed by ``clk_scan``, so it forms one pair.", ""]
body = [[literal(row["mode"]), literal(row["key"].split(" -> ")[0]), literal(row["key"].split(" -> ")[1]), row["count"]]
        + [text(cell) if cell is not None else "no path" for cell in row["cells"]] + [place(row, False), verdict(row)]
        for row in pair_rows]
page += list_table(["Mode", "Launch", "Capture", "Endpoints"] + [corner_names[corner] for corner in corners]
                   + ["Worst endpoint", "Result"], body)

page += ["SRAM input pins", "---------------", "",
         f"Every input pin of the ``{sram}`` SRAMs is sorted into a group by its name, "
         "except the clock pins ``A_CLK`` and ``B_CLK``. Port A is the write port and port B the read port. "
         "A pin is timed when it has a hold check and tied when the timer sees a constant on it. "
         "Every pin must be one or the other. ``A_BIST_*`` and ``B_BIST_*`` hold the BIST address, data, mask, "
         "enable and clock pins apart from ``A_BIST_EN`` and ``B_BIST_EN``.", ""]
body = []
for row in sram_rows:
    cells = ["tied" if cell is None and not row["worst"] else text(cell) if cell is not None else "no result" for cell in row["cells"]]
    body.append([literal(row["key"]), row["pins"], row["timed"], row["tied"]] + cells + [place(row), verdict(row)])
page += list_table(["Group", "Pins", "Timed", "Tied"] + [f"{mode} {corner_names[corner]}" for mode, corner in sessions]
                   + ["Worst endpoint", "Result"], body)

if scan_rows:
    page += ["Scan links", "----------", "",
             "The scan links are timed in ``shift`` at every scan data pin (``SCD``), at the data pin of each lockup "
             "latch (``sg13g2_dllrq_1``) and at the ``scan_out`` ports. Each path is sorted by where it starts and ends. "
             "A link that passes a partition pin is marked in the third column. "
             "Paths counts the endpoints of the link.", ""]
    body = [[row["key"][0].upper() + row["key"][1:], row["count"], row["crossing"]]
            + [text(cell) if cell is not None else "no path" for cell in row["cells"]] + [place(row, False), verdict(row)]
            for row in scan_rows]
    page += list_table(["Link", "Paths", "Partition pins"] + [corner_names[corner] for corner in corners]
                       + ["Worst endpoint", "Result"], body)

page += ["Hold buffers", "------------", "",
         "Hold buffers are the cells that hold repair adds (instances named ``hold*``) and the delay cells of "
         "the ECO stage (``eco_delay*``), counted on sign-off's database of each level. "
         f"Their area must stay within {budget:.0f}% of the level's standard-cell area, which counts logic, "
         "buffers, ties and diodes but no fill, decap, tap cell or macro. "
         "Delay cells under other names, such as those in the clock trees, are listed apart and not counted.", ""]
body = [[literal(r["level"]), str(r["cells"]), f"{r['hold_area']:.0f}", f"{r['cell_area']:.0f}", f"{r['share']:.2f}%",
         f"{budget:.0f}%", str(r["other"]), literal(r["database"]), r["result"]] for r in area_rows]
page += list_table(["Level", "Hold cells", "Hold-buffer area (um2)", "Standard-cell area (um2)", "Share", "Budget",
                    "Other delay cells", "Database", "Result"], body)

if misses:
    page += ["Misses", "------", "", "The worst path of every row and corner that misses:", ""]
    page += [f"- {miss}." for miss in miss_paths]
    page += [""]

netlists = ordered(name for r in rows["inputs"] for name in (r["netlist"], r["partition_netlist"]) if name != "-")
page += ["Inputs", "------", "",
         f"Every session read the {'netlists' if len(netlists) > 1 else 'netlist'} "
         f"{' and '.join(literal(name) for name in netlists)}, and these constraints, libraries and parasitics:", ""]
body = []
for mode, corner in sessions:
    found = [r for r in rows["inputs"] if r["mode"] == mode and r["corner"] == corner]
    r = found[0]
    spefs = literal(r["spef"]) + ("" if r["partition_spef"] == "-" else f", {literal(r['partition_spef'])}")
    body.append([literal(mode), corner_names[corner], literal(r["sdc"]), ", ".join(literal(short(name)) for name in r["libraries"]), spefs])
page += list_table(["Mode", "Corner", "Constraints", "Libraries", "Parasitics"], body)

page += ["You can write the page again on newer sign-off runs with::", "",
         f"   scripts/hold_report.sh --level {level} --source signoff --signoff {runs[0].rsplit('/', 1)[0]} "
         f"--out <folder> --document <this file>", ""]
open(document, "w").write("\n".join(page))
print(f"hold_report: wrote {document}")
sys.exit(1 if misses else 0)
PYTHON
cat "$table"
exit $status
