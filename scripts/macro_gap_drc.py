"""Cut the gaps between neighbouring macros out of a GDS.

Usage: macro_gap_drc.py cut GDS TOPCELL MACRO_PATTERN REACH OUT_GDS
       macro_gap_drc.py judge OUT_DIR ZONES

cut: every placed instance of a cell whose name matches MACRO_PATTERN
(a glob), at any depth under TOPCELL, is read with its place. Each pair of
such macros that overlap in one axis and stand less than REACH um apart in
the other gives a window: the gap between them, 3 um deep into each
macro, over their common span. The windows are clipped out of the layout
into one cell named gaps, written to OUT_GDS, and listed on standard
output, one line each. Each window's zone, the gap and 1 um into each
macro, goes to OUT_GDS.zones.

judge: reads every *.lyrdb under OUT_DIR that the kit's run_drc.py wrote
and prints each rule that has markers in a zone of the file ZONES, with its
count. The cut lines, 3 um into the macros, leave pieces of shapes that
break width and enclosure rules there; those markers lie outside the zones
and are counted apart. A marker without a shape counts as in a zone. Exits
1 when any rule has markers in a zone, 2 when no zone is listed, no report
is found or one cannot be read.
"""
import fnmatch
import glob
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

DEPTH = 3.0
ZONE = 1.0


def cut(gds, topcell, pattern, reach, out):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        print(f"macro_gap_drc: FAIL, no cell {topcell} in {gds}")
        return 2
    macros = []
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        if fnmatch.fnmatch(cell.name, pattern):
            box = ((iterator.trans() * iterator.inst_trans()) * cell.bbox()).to_dtype(layout.dbu)
            name = f"{cell.name}@{box.left:.2f},{box.bottom:.2f}"
            macros.append((name, box))
        iterator.next()
    windows = []
    for i, (first, a) in enumerate(macros):
        for second, b in macros[i + 1:]:
            x_overlap = min(a.right, b.right) - max(a.left, b.left)
            y_overlap = min(a.top, b.top) - max(a.bottom, b.bottom)
            if x_overlap > 0:
                low, high = (a, b) if a.bottom < b.bottom else (b, a)
                gap = high.bottom - low.top
                if -0.001 <= gap < reach:
                    windows.append((first, second, gap, db.DBox(max(a.left, b.left), low.top - DEPTH,
                                                               min(a.right, b.right), high.bottom + DEPTH)))
            elif y_overlap > 0:
                low, high = (a, b) if a.left < b.left else (b, a)
                gap = high.left - low.right
                if -0.001 <= gap < reach:
                    windows.append((first, second, gap, db.DBox(low.right - DEPTH, max(a.bottom, b.bottom),
                                                               high.left + DEPTH, min(a.top, b.top))))
    print(f"macro_gap_drc: {len(macros)} macros matching {pattern}, {len(windows)} gaps under {reach} um")
    target = layout.create_cell("gaps")
    with open(out + ".zones", "w") as zones:
        for first, second, gap, box in windows:
            margin = DEPTH - ZONE
            if box.width() < box.height():
                zone = db.DBox(box.left + margin, box.bottom, box.right - margin, box.top)
            else:
                zone = db.DBox(box.left, box.bottom + margin, box.right, box.top - margin)
            zones.write(f"{zone.left} {zone.bottom} {zone.right} {zone.top}\n")
    for first, second, gap, box in windows:
        clipped = layout.clip(top.cell_index(), box)
        target.insert(db.DCellInstArray(clipped, db.DTrans()))
        print(f"window {first} {second} gap {gap:.3f} um box {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f}")
    options = db.SaveLayoutOptions()
    options.select_cell(target.cell_index())
    layout.write(out, options)
    return 0


def marker_boxes(item):
    boxes = []
    for value in item.each_value():
        if value.is_edge_pair():
            boxes.append(value.edge_pair().bbox())
        elif value.is_polygon():
            boxes.append(value.polygon().bbox())
        elif value.is_box():
            boxes.append(value.box())
        elif value.is_edge():
            boxes.append(value.edge().bbox())
        elif value.is_path():
            boxes.append(value.path().bbox())
    return boxes


def judge(out_dir, zones_file):
    try:
        zones = [db.DBox(*[float(v) for v in line.split()]) for line in open(zones_file) if line.strip()]
    except (OSError, TypeError, ValueError) as error:
        print(f"macro_gap_drc: FAIL, cannot read the zones in {zones_file}: {error}")
        return 2
    if not zones:
        print(f"macro_gap_drc: FAIL, no zone in {zones_file}")
        return 2
    reports = sorted(glob.glob(os.path.join(out_dir, "**", "*.lyrdb"), recursive=True))
    if not reports:
        print(f"macro_gap_drc: FAIL, no DRC report under {out_dir}")
        return 2
    counts = {}
    outside = 0
    for path in reports:
        database = rdb.ReportDatabase()
        try:
            database.load(path)
        except Exception as error:
            print(f"macro_gap_drc: FAIL, cannot read {path}: {error}")
            return 2
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            boxes = marker_boxes(item)
            if boxes and not any(box.overlaps(zone) or box.touches(zone) for box in boxes for zone in zones):
                outside += 1
                continue
            counts[rule] = counts.get(rule, 0) + 1
    for rule, count in sorted(counts.items()):
        print(f"macro_gap_drc: {rule} {count} markers in the gaps")
    print(f"macro_gap_drc: {len(reports)} reports, {sum(counts.values())} markers in {len(zones)} gaps, "
          f"{outside} along the cut lines")
    return 1 if counts else 0


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "cut":
        sys.exit(cut(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), sys.argv[6]))
    if len(sys.argv) == 4 and sys.argv[1] == "judge":
        sys.exit(judge(sys.argv[2], sys.argv[3]))
    print(__doc__)
    sys.exit(2)
