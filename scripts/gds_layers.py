# Mask layers changed between two layouts
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
                  "Via1", "Via2", "Via3", "Via4", "TopVia1")
ROUTING_PURPOSES = ("drawing", "pin", "label", "text")
TEXT_HASH_MASK = (1 << 64) - 1


def say(message):
    print(f"gds_layers: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


# Layer names of the kit
def read_layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


# Allowed entries: a layer name (Metal2) stands for its drawing, pin, label and
# text datatypes, a full name (Metal2.filler) or a pair (10/22) for one datatype
def read_allowed(entries, names):
    by_name = {name: pair for pair, name in names.items()}
    allowed = set()
    for entry in entries:
        match = re.fullmatch(r"(\d+)/(\d+)", entry)
        if match:
            allowed.add((int(match.group(1)), int(match.group(2))))
        elif entry in by_name:
            allowed.add(by_name[entry])
        else:
            pairs = [by_name[f"{entry}.{purpose}"] for purpose in ROUTING_PURPOSES
                     if f"{entry}.{purpose}" in by_name]
            if not pairs:
                fail(f"--allowed names {entry}, which the layer map does not hold")
            allowed.update(pairs)
    return allowed


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} is unreadable: {str(error).splitlines()[0]}")
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}")
    return layout, layout.cell(top_name)


# Texts carry no area, so a layer's texts are compared by count and by an
# order-free sum of hashes of string and position
def text_summary(top, layer):
    count = 0
    digest = 0
    if layer is None:
        return count, digest
    for text in db.Texts(top.begin_shapes_rec(layer)).each():
        digest = (digest + hash((text.string, text.x, text.y))) & TEXT_HASH_MASK
        count += 1
    return count, digest


def main():
    pdk_root = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(
        prog="scripts/gds_layers.py",
        usage="$PYTHON_EXE scripts/gds_layers.py --base BASE.gds --changed NEW.gds --top CELL "
              "[--allowed LAYER,...] [--out REPORT.txt] [--layer-map LYP] [--threads N]")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", default=",".join(ROUTING_LAYERS))
    parser.add_argument("--out")
    parser.add_argument("--layer-map",
                        default=os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    if db is None:
        fail(f"{sys.executable} has no klayout module, run with $PYTHON_EXE")

    # Read the layer map and the allowed layers
    if not os.path.isfile(arguments.layer_map):
        fail(f"the layer map {arguments.layer_map} is missing")
    try:
        names = read_layer_names(arguments.layer_map)
    except ElementTree.ParseError as error:
        fail(f"the layer map {arguments.layer_map} is unreadable: {error}")
    allowed = read_allowed([entry.strip() for entry in arguments.allowed.split(",") if entry.strip()], names)
    say(f"layer names from {arguments.layer_map}")
    say("allowed: " + " ".join(f"{pair[0]}/{pair[1]}" for pair in sorted(allowed)))

    # Read both layouts
    start = time.monotonic()
    base, base_top = read_layout(arguments.base, arguments.top)
    changed, changed_top = read_layout(arguments.changed, arguments.top)
    if abs(base.dbu - changed.dbu) > 1e-12:
        fail(f"database units differ, {base.dbu} um in the base and {changed.dbu} um in the changed layout")
    read_seconds = time.monotonic() - start
    say(f"read {arguments.base} and {arguments.changed} in {read_seconds:.1f} s")

    pairs = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    say(f"comparing {len(pairs)} layers of {arguments.top} as flat shapes, by hierarchical XOR on {arguments.threads} threads")

    # Compare every layer, the polygons by a merged XOR and the texts by
    # their summary
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    header = (f"{'Layer':<20} {'GDS':>7} {'Shapes base':>12} {'Shapes changed':>15} "
              f"{'Texts base':>11} {'Texts changed':>14} {'XOR (um2)':>12}  Changed")
    lines = [header, "-" * len(header)]
    print(header, flush=True)
    print(lines[1], flush=True)
    changed_pairs = []
    compare_start = time.monotonic()
    text_seconds = 0.0
    for pair in sorted(pairs):
        base_layer = base.find_layer(*pair)
        changed_layer = changed.find_layer(*pair)
        base_region = db.Region(base_top.begin_shapes_rec(base_layer), store) if base_layer is not None else db.Region()
        changed_region = db.Region(changed_top.begin_shapes_rec(changed_layer), store) if changed_layer is not None else db.Region()
        xor_area = (base_region ^ changed_region).area() * base.dbu * base.dbu
        text_start = time.monotonic()
        base_texts = text_summary(base_top, base_layer)
        changed_texts = text_summary(changed_top, changed_layer)
        text_seconds += time.monotonic() - text_start
        is_changed = xor_area > 0 or base_texts != changed_texts
        if is_changed:
            changed_pairs.append(pair)
        line = (f"{names.get(pair, 'unnamed'):<20} {pair[0]:>4}/{pair[1]:<2} {base_region.count():>12,} "
                f"{changed_region.count():>15,} {base_texts[0]:>11,} {changed_texts[0]:>14,} "
                f"{xor_area:>12.3f}  {'yes' if is_changed else 'no'}")
        lines.append(line)
        print(line, flush=True)
        del base_region, changed_region
    compare_seconds = time.monotonic() - compare_start

    # Judge the changed layers
    report = lines + [""]
    summary = (f"read in {read_seconds:.1f} s, {len(pairs)} layers compared in {compare_seconds:.1f} s "
               f"({text_seconds:.1f} s of it on texts), {len(changed_pairs)} changed")
    say(summary)
    report.append(f"gds_layers: {arguments.changed} against {arguments.base}, top {arguments.top}")
    report.append(f"gds_layers: {summary}")
    forbidden = [pair for pair in changed_pairs if pair not in allowed]
    for pair in changed_pairs:
        state = "not allowed" if pair in forbidden else "allowed"
        message = f"changed {names.get(pair, 'unnamed')} {pair[0]}/{pair[1]}, {state}"
        say(message)
        report.append(f"gds_layers: {message}")
    if forbidden:
        result = "FAIL, " + ", ".join(f"{names.get(pair, 'unnamed')} {pair[0]}/{pair[1]}" for pair in forbidden) \
            + " changed outside the allowed layers"
    else:
        result = f"PASS, {len(changed_pairs)} of {len(pairs)} layers changed, all of them allowed"
    report.append(f"gds_layers: {result}")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(report) + "\n")
        say(f"wrote {arguments.out}")
    say(result)
    sys.exit(1 if forbidden else 0)


if __name__ == "__main__":
    main()
