# Stricter antenna report
import math
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SHARES = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SHARES = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
GEOMETRY_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]

# The top cell is the level's module, which a derivative level shares with
# the base
report_path, level, limit_text, watch_text, summary_path = sys.argv[1:6]
top_cell_name = sys.argv[6] if len(sys.argv) > 6 else level
limit = float(limit_text)
watch = float(watch_text)
lines = []
problems = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def finish():
    for problem in problems:
        say(f"strict_antenna: FAIL {problem}")
    if problems:
        say(f"strict_antenna: FAIL {level} {len(problems)} problem(s)")
    else:
        say(f"strict_antenna: PASS {level}")
    open(summary_path, "w").write("\n".join(lines) + "\n")
    sys.exit(1 if problems else 0)


# Read the report
try:
    root = ElementTree.parse(report_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    problems.append(f"report {report_path} is missing or unreadable ({error})")
    finish()
if root.tag != "report-database":
    problems.append(f"{report_path} is no KLayout report database (root {root.tag})")
    finish()
top_cell = (root.findtext("top-cell") or "").strip()
if top_cell != top_cell_name:
    problems.append(f"report's top cell is '{top_cell}', not {top_cell_name}")

# Check that the deck reached its last rules
categories = {(category.findtext("name") or "").strip().strip("'"): (category.findtext("description") or "")
              for category in root.iter("category") if category.find("name") is not None}
expected = [f"Ant.b_{metal}" for metal in METALS] + [f"Ant.d_{via}" for via in VIAS] + GEOMETRY_RULES + ["ratio_watch"]
missing = [name for name in expected if name not in categories]
if missing:
    problems.append(f"report lacks the categories {', '.join(missing)}, so the deck stopped early or names its rules otherwise")

# Map each cell to its placements in the top cell
ROTATIONS = {"r0": (1, 0, 0, 1), "r90": (0, -1, 1, 0), "r180": (-1, 0, 0, -1), "r270": (0, 1, -1, 0),
             "m0": (1, 0, 0, -1), "m45": (0, 1, 1, 0), "m90": (-1, 0, 0, 1), "m135": (0, -1, -1, 0)}
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def parse_transform(text):
    match = re.fullmatch(rf"\s*(r0|r90|r180|r270|m0|m45|m90|m135)?\s*(?:\*\s*({NUMBER}))?\s*({NUMBER})\s*,\s*({NUMBER})\s*",
                         text)
    if not match:
        raise ValueError(f"transformation '{text}'")
    a, b, c, d = ROTATIONS[match.group(1) or "r0"]
    scale = float(match.group(2) or 1)
    dx, dy = float(match.group(3)), float(match.group(4))
    return lambda x, y: (scale * (a * x + b * y) + dx, scale * (c * x + d * y) + dy)


parents = {}
for cell in root.iter("cell"):
    name = (cell.findtext("name") or "").strip()
    if not name:
        continue
    variant = (cell.findtext("variant") or "").strip()
    name = f"{name}:{variant}" if variant else name
    parents[name] = []
    for reference in cell.iter("ref"):
        try:
            parents[name].append(((reference.findtext("parent") or "").strip(),
                                  parse_transform(reference.findtext("trans") or "")))
        except ValueError as error:
            problems.append(f"cell {name} has an unreadable {error}")


def placements(cell, depth=0):
    if cell == top_cell:
        return [lambda x, y: (x, y)]
    found = []
    if depth > 20:
        return found
    for parent, transform in parents.get(cell, []):
        for outer in placements(parent, depth + 1):
            found.append(lambda x, y, inner=transform, outer=outer: outer(*inner(x, y)))
    return found


# Read each item's shape and ratios
SHAPE = re.compile(r"^(polygon|box|edge-pair|edge|path): (.*)$")
FLOAT = re.compile(r"^\[#([^\]]+)\] float: (.+)$")
SHARES = METAL_SHARES + VIA_SHARES + ["has_diode"]
gates = {}
for number, item in enumerate(root.iter("item"), 1):
    category = (item.findtext("category") or "").strip().strip("'")
    cell = (item.findtext("cell") or "").strip()
    points = []
    ratios = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        shape = SHAPE.match(text)
        number_match = FLOAT.match(text)
        if shape:
            numbers = [float(word) for word in re.findall(NUMBER, shape.group(2))]
            points += list(zip(numbers[0::2], numbers[1::2]))
        elif number_match:
            try:
                ratios[number_match.group(1)] = float(number_match.group(2))
            except ValueError:
                pass
    if not points or not cell:
        problems.append(f"item {number} ({category}) has no readable location")
        continue
    if category not in categories:
        problems.append(f"item {number} is in the unknown category {category}")
        continue
    if category in GEOMETRY_RULES:
        key = (category, number)
    elif category.startswith(("Ant.b_", "Ant.d_")) or category == "ratio_watch":
        if not all(math.isfinite(ratios.get(name, math.nan)) for name in SHARES):
            problems.append(f"item {number} ({category}) lacks its layer ratios")
            continue
        key = ("ratio",) + tuple(ratios[name] for name in SHARES)
    else:
        problems.append(f"item {number} is in {category}, which the stricter deck never marks")
        continue

    # Place the shape in the top cell
    placed = placements(cell)
    if not placed:
        problems.append(f"item {number} ({category}) lies in cell {cell}, which is not placed in {top_cell}")
        continue

    # Group the polygons of one net, whose ratios are the same
    gate = gates.setdefault(key, {"categories": set(), "cells": {}, "ratios": ratios})
    gate["categories"].add(category)
    boxes = gate["cells"].setdefault(cell, {"local": [], "top": []})
    for transform, kind in [(lambda x, y: (x, y), "local")] + [(transform, "top") for transform in placed]:
        corners = [transform(x, y) for x, y in points]
        box = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))
        if box not in boxes[kind]:
            boxes[kind].append(box)


def span(boxes):
    return "; ".join(f"x {b[0]:.2f}..{b[2]:.2f} y {b[1]:.2f}..{b[3]:.2f}" for b in sorted(boxes))


# A report names one placement of a cell, though the mark stands in each
def where(gate):
    places = []
    for cell, boxes in sorted(gate["cells"].items()):
        if cell == top_cell:
            places.append(f"in {cell} at {span(boxes['local'])}")
        else:
            places.append(f"in cell {cell} at {span(boxes['local'])} (in {top_cell} at {span(boxes['top'])} for the one placement that the report names)")
    return ", ".join(places)


def cumulative(ratios, shares):
    total = 0.0
    sums = []
    for share in shares:
        total += ratios[share]
        sums.append(total)
    return sums


# Judge each net
worst = None
watched = 0
for key, gate in gates.items():
    names = sorted(gate["categories"])
    ratios = gate["ratios"]
    if key[0] != "ratio":
        problems.append(f"{key[0]} marker {where(gate)}: {categories[key[0]].strip()}")
        continue
    watched += 1

    # Metal: the ratio over every metal, and the first metal that takes it over the limit
    metal_sums = cumulative(ratios, METAL_SHARES)
    total = metal_sums[-1]
    if worst is None or total > worst[0]:
        worst = (total, gate)
    shares = ", ".join(f"{metal} {ratios[share]:.1f}" for metal, share in zip(METALS, METAL_SHARES)
                       if ratios[share] >= 0.05)
    over = next((metal for metal, value in zip(METALS, metal_sums) if value > limit), None)
    if over:
        problems.append(f"ratio {total:.2f} over {limit:g} from {over} {where(gate)} ({shares})")
    elif any(name.startswith("Ant.b_") for name in names):
        say(f"strict_antenna: marked at the limit, ratio {total:.2f} {where(gate)}")

    # Vias, against the deck's own limit
    via_sums = cumulative(ratios, VIA_SHARES)
    via_marks = [(via, value) for via, value in zip(VIAS, via_sums) if f"Ant.d_{via}" in names]
    if via_marks:
        via, value = via_marks[0]
        problems.append(f"via ratio {value:.2f} from {via} {where(gate)}: {categories['Ant.d_' + via].strip()}")

# Show the worst gate, marked or only watched
say(f"strict_antenna: {watched} net(s) at or above the watch level of {watch:g}, limit {limit:g}, locations in um")
if worst:
    total, gate = worst
    say(f"strict_antenna: worst ratio {total:.2f} {where(gate)}")
else:
    say(f"strict_antenna: worst ratio below {watch:g}")
finish()
