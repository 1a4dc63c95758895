#!/usr/bin/env python3
"""Worst setup and hold slack at the block's ports, from sign-off's timing.

Reads the endpoint slacks that sign-off writes for one mode at each corner
(timing/MODE/CORNER/sta.tsv under a level's sign-off folder) and prints, for
each group of ports, the worst setup and hold slack of the paths that start
or end at one of its ports, as the rows of a reStructuredText list table.
A port group is a port's name without its bit index and without a trailing
copy number (fe_word_0 to fe_word_3 are fe_word).

Stops with an error on a missing corner, a slack line that it cannot read,
or a corner with no port path, so that a table is never printed from part
of the timing.

    scripts/port_slacks.py --signoff build/signoff/concentrator --mode func
"""

import argparse
import pathlib
import re
import sys

CORNERS = (("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"),
           ("fast", "fast_1p32V_m40C"))


def group_of(port):
    name = re.sub(r"\[\d+\]$", "", port)
    return re.sub(r"_\d+$", "", name)


def read_corner(path):
    """Worst setup and hold slack of each port group at one corner."""
    worst = {}
    seen = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                sys.exit(f"port_slacks: {path}:{number}: cannot read {line.strip()!r}")
            _, kind, check, _, value, endpoint, startpoint = fields
            try:
                slack = float(value)
            except ValueError:
                sys.exit(f"port_slacks: {path}:{number}: no slack in {line.strip()!r}")
            if check.startswith("output"):
                port = endpoint
            elif "/" not in startpoint and check in ("setup", "hold"):
                port = startpoint
            else:
                continue
            seen += 1
            key = (group_of(port), "setup" if kind == "max" else "hold")
            worst[key] = min(worst.get(key, slack), slack)
    if not seen:
        sys.exit(f"port_slacks: {path}: no path starts or ends at a port")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, type=pathlib.Path,
                        help="a level's sign-off folder")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    corners = {}
    for label, folder in CORNERS:
        path = args.signoff / "timing" / args.mode / folder / "sta.tsv"
        if not path.is_file():
            sys.exit(f"port_slacks: missing {path}")
        corners[label] = read_corner(path)

    groups = sorted({group for worst in corners.values() for group, _ in worst})
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Ports")
    print("     - Corner")
    print("     - Setup (ns)")
    print("     - Hold (ns)")
    for group in groups:
        cells = []
        for kind in ("setup", "hold"):
            values = []
            for label, _ in CORNERS:
                value = corners[label].get((group, kind))
                values.append("none" if value is None else f"{value:+.3f}")
            cells.append(" / ".join(values))
        print(f"   * - ``{group}``")
        print("     - slow / typical / fast")
        print(f"     - {cells[0]}")
        print(f"     - {cells[1]}")


if __name__ == "__main__":
    main()
