# Hand-off views against the block
import argparse
import re
import sys

TOLERANCE_UM = 0.001
TOLERANCE_NS = 0.020
SIDES = ("west", "east", "south", "north")


def say(message):
    print(f"check_views: {message}", flush=True)


class ViewError(Exception):
    pass


# LEF of the block
def read_lef(path):
    macros = {}
    macro = pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            if head == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}, "obstructions": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif head == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif head == "OBS":
                section = "obstruction"
            elif head == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif head == "USE" and section == "pin":
                pin["use"] = words[1]
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                rect = tuple(float(word) for word in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                elif section == "obstruction":
                    macro["obstructions"].setdefault(layer, []).append(rect)
                else:
                    raise ViewError(f"{path}:{number}: RECT outside a pin or obstruction")
            elif head == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
                section = None
            elif head == "END" and section == "obstruction" and len(words) == 1:
                section = None
            elif head in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                          "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL"):
                continue
            else:
                raise ViewError(f"{path}:{number}: unparsed line: {raw.strip()}")
    return macros


# Routing layers of the technology LEF
def read_routing_layers(path):
    layers = []
    name = None
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ; ").split()
            if re.match(r"LAYER\s+\S+\s*$", raw):
                name = words[1]
            elif name and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(name)
            elif name and words[:2] == ["END", name]:
                name = None
    return layers


# Die and pins of the DEF, pin shapes in microns from the die's lower left
def transform(rect, origin, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [turn(x, y) for x, y in corners]
    xs = sorted(point[0] + origin[0] for point in points)
    ys = sorted(point[1] + origin[1] for point in points)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path, routing_layers):
    die = None
    units = None
    pins = {}
    used_layers = set()
    layer_pattern = re.compile(r"\b(" + "|".join(re.escape(layer) for layer in routing_layers) + r")\b")
    section = None
    statement = ""
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ViewError(f"{path}: DIEAREA is not a rectangle: {line}")
                    die = numbers
                elif line.startswith("PINS "):
                    section = "PINS"
                elif line.startswith(("SPECIALNETS ", "NETS ")):
                    section = line.split()[0]
                continue
            if line == f"END {section}":
                section = None
                continue
            if section != "PINS":
                used_layers.update(layer_pattern.findall(line))
                continue
            statement += " " + line
            if not line.endswith(";"):
                continue
            pins.update([parse_def_pin(statement, units)])
            statement = ""
    if units is None or die is None:
        raise ViewError(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise ViewError(f"{path}: no pins")
    die = [value / units for value in die]
    origin = (die[0], die[1])
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(value - origin[index % 2] for index, value in enumerate(rect)))
                         for layer, rect in pin["shapes"]]
    return (die[2] - die[0], die[3] - die[1]), pins, used_layers


def parse_def_pin(statement, units):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if words[0] != "-":
        raise ViewError(f"DEF pin statement not understood: {statement[:120]}")
    name = words[1]
    pin = {"direction": None, "use": None, "special": "SPECIAL" in words, "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            pending = []
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            values = [float(value) / units for value in words[index:index + 8] if value not in "()"]
            pending.append((layer, tuple(values[:4])))
            index += 8
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = (float(words[index + 2]) / units, float(words[index + 3]) / units)
            orientation = words[index + 5]
            pin["shapes"] += [(layer, transform(rect, origin, orientation)) for layer, rect in pending]
            pending = []
            index += 6
            continue
        index += 1
    if pending:
        raise ViewError(f"DEF pin {name} has shapes without a placement")
    return name, pin


def close(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def side_of(rect, size):
    width, height = size
    touched = [side for side, touches in zip(SIDES, (
        abs(rect[0]) <= TOLERANCE_UM, abs(rect[2] - width) <= TOLERANCE_UM,
        abs(rect[1]) <= TOLERANCE_UM, abs(rect[3] - height) <= TOLERANCE_UM)) if touches]
    return touched[0] if len(touched) == 1 else ("corner" if touched else "inside")


def gds_top_box(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ViewError(f"{path} has {len(tops)} top cells")
    box = tops[0].dbbox()
    return tops[0].name, (box.left, box.bottom, box.right, box.top)


# Part (a): size, pins, obstructions and supply pins
def check_layout(arguments):
    failures = []
    say(f"reading {arguments.lef}")
    macros = read_lef(arguments.lef)
    if arguments.design not in macros:
        raise ViewError(f"{arguments.lef} has no macro {arguments.design}")
    macro = macros[arguments.design]
    routing_layers = read_routing_layers(arguments.tech_lef)
    if not routing_layers:
        raise ViewError(f"{arguments.tech_lef} has no routing layer")
    say(f"reading {arguments.def_file}")
    die, def_pins, used_layers = read_def(arguments.def_file, routing_layers)
    say(f"reading {arguments.gds}")
    top_name, box = gds_top_box(arguments.gds)

    # Compare the sizes
    size = macro["size"]
    if size is None:
        raise ViewError(f"{arguments.lef} gives no SIZE")
    gds_size = (box[2] - box[0], box[3] - box[1])
    size_text = (f"LEF {size[0]:.3f} x {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um, "
                 f"GDS {top_name} {gds_size[0]:.3f} x {gds_size[1]:.3f} um at ({box[0]:.3f}, {box[1]:.3f})")
    size_faults = []
    if top_name != arguments.design:
        size_faults.append(f"GDS top cell is {top_name}")
    if not close(size, die):
        size_faults.append("LEF size differs from the die")
    if not close(gds_size, die) or not close(box[:2], (0.0, 0.0)):
        size_faults.append("GDS bounding box differs from the die")
    report("size", size_faults, size_text, failures)

    # Compare the signal pins, side, layers and place
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    pin_faults = []
    for name in sorted(set(def_signals) - set(lef_signals)):
        pin_faults.append(f"{name} is in the DEF, not in the LEF")
    for name in sorted(set(lef_signals) - set(def_signals)):
        pin_faults.append(f"{name} is in the LEF, not in the DEF")
    worst_offset, worst_pin = 0.0, "-"
    sides = {}
    for name in sorted(set(lef_signals) & set(def_signals)):
        lef_pin, def_pin = lef_signals[name], def_signals[name]
        if not lef_pin["shapes"]:
            pin_faults.append(f"{name} has no shape in the LEF")
            continue
        lef_sides = {side_of(rect, die) for layer, rect in lef_pin["shapes"]}
        def_sides = {side_of(rect, die) for layer, rect in def_pin["shapes"]}
        lef_layers = sorted({layer for layer, rect in lef_pin["shapes"]})
        def_layers = sorted({layer for layer, rect in def_pin["shapes"]})
        if len(lef_sides) != 1 or not lef_sides <= set(SIDES):
            pin_faults.append(f"{name} is not on one die edge in the LEF ({', '.join(sorted(lef_sides))})")
        elif lef_sides != def_sides:
            pin_faults.append(f"{name} is on the {lef_sides.pop()} edge in the LEF and the "
                              f"{', '.join(sorted(def_sides))} edge in the DEF")
        else:
            side = lef_sides.pop()
            sides[side] = sides.get(side, 0) + 1
        if lef_layers != def_layers:
            pin_faults.append(f"{name} is on {' '.join(lef_layers)} in the LEF and {' '.join(def_layers)} in the DEF")
        if lef_pin["direction"] != def_pin["direction"]:
            pin_faults.append(f"{name} is {lef_pin['direction']} in the LEF and {def_pin['direction']} in the DEF")
        offset = max((max(abs(a - b) for a, b in zip(lef_rect, def_rect))
                      for (lef_layer, lef_rect), (def_layer, def_rect)
                      in zip(sorted(lef_pin["shapes"]), sorted(def_pin["shapes"]))), default=0.0)
        if len(lef_pin["shapes"]) != len(def_pin["shapes"]):
            pin_faults.append(f"{name} has {len(lef_pin['shapes'])} shapes in the LEF and "
                              f"{len(def_pin['shapes'])} in the DEF")
        if offset > worst_offset:
            worst_offset, worst_pin = offset, name
    if worst_offset > TOLERANCE_UM:
        pin_faults.append(f"{worst_pin} lies {worst_offset:.3f} um from its place in the DEF")
    side_text = ", ".join(f"{sides[side]} {side}" for side in SIDES if side in sides)
    report("pins", pin_faults, f"{len(lef_signals)} signal pins ({side_text}), "
           f"worst offset from the DEF {worst_offset:.3f} um at {worst_pin}", failures)

    # Compare the supply pins
    supply_faults = []
    supply_text = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef_pin, def_pin = macro["pins"].get(name), def_pins.get(name)
        if lef_pin is None or def_pin is None:
            supply_faults.append(f"{name} is missing from the {'LEF' if lef_pin is None else 'DEF'}")
            continue
        if lef_pin["use"] != use:
            supply_faults.append(f"{name} has USE {lef_pin['use']} in the LEF")
        layers = sorted({layer for layer, rect in lef_pin["shapes"]})
        if layers != [arguments.supply_layer]:
            supply_faults.append(f"{name} is on {' '.join(layers) or 'no layer'} in the LEF, not {arguments.supply_layer} alone")
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted(shape for shape in def_pin["shapes"] if shape[0] == arguments.supply_layer)
        if len(lef_shapes) != len(def_shapes) or not all(
                close(a[1], b[1]) for a, b in zip(lef_shapes, def_shapes)):
            supply_faults.append(f"{name} has {len(lef_shapes)} {arguments.supply_layer} shapes in the LEF "
                                 f"and {len(def_shapes)} in the DEF, or they differ")
        supply_text.append(f"{name} {len(lef_shapes)} straps")
    report("supply pins", supply_faults, f"{', '.join(supply_text)} on {arguments.supply_layer}", failures)

    # Check an obstruction on every routing layer the block uses
    obstruction_faults = []
    for layer in routing_layers:
        if layer not in used_layers:
            continue
        rects = macro["obstructions"].get(layer, [])
        if not rects:
            obstruction_faults.append(f"no obstruction on {layer}, which the block routes on")
        for rect in rects:
            if rect[0] < -TOLERANCE_UM or rect[1] < -TOLERANCE_UM or rect[2] > die[0] + TOLERANCE_UM \
                    or rect[3] > die[1] + TOLERANCE_UM:
                obstruction_faults.append(f"an obstruction on {layer} leaves the die")
    for layer in sorted(set(macro["obstructions"]) - set(routing_layers)):
        obstruction_faults.append(f"obstruction on {layer}, which is no routing layer")
    covered = [layer for layer in routing_layers if layer in macro["obstructions"]]
    report("obstructions", obstruction_faults,
           f"on {' '.join(covered) or 'no layer'}; the DEF routes on {' '.join(l for l in routing_layers if l in used_layers)}",
           failures)
    return failures


def report(name, faults, text, failures):
    if faults:
        say(f"FAIL {name}: {text}")
        for fault in faults[:20]:
            say(f"  {fault}")
        if len(faults) > 20:
            say(f"  and {len(faults) - 20} more")
        failures.append(name)
    else:
        say(f"PASS {name}: {text}")


# Liberty of the block, one statement a line as OpenSTA writes it
def read_liberty(path):
    root = {"kind": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    pending = ""
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = re.sub(r"/\*.*?\*/", "", raw).strip()
            if pending:
                line = pending + " " + line
                pending = ""
            if not line:
                continue
            if line.endswith("\\") or line.count("(") > line.count(")"):
                pending = line.rstrip("\\")
                continue
            group = re.fullmatch(r"([\w.]+)\s*\((.*)\)\s*\{", line)
            complex_attribute = re.fullmatch(r"([\w.]+)\s*\((.*)\)\s*;?", line)
            simple_attribute = re.fullmatch(r"([\w.]+)\s*:\s*(.*?)\s*;?", line)
            if group:
                child = {"kind": group[1], "args": split_values(group[2]), "attributes": {}, "groups": []}
                stack[-1]["groups"].append(child)
                stack.append(child)
            elif line == "}":
                if len(stack) == 1:
                    raise ViewError(f"{path}:{number}: unmatched brace")
                stack.pop()
            elif complex_attribute:
                stack[-1]["attributes"][complex_attribute[1]] = split_values(complex_attribute[2])
            elif simple_attribute:
                stack[-1]["attributes"][simple_attribute[1]] = simple_attribute[2].strip('"')
            else:
                raise ViewError(f"{path}:{number}: unparsed line: {raw.strip()}")
    if len(stack) != 1 or pending:
        raise ViewError(f"{path}: ends inside a group")
    return root


def split_values(text):
    return [value.strip().strip('"') for value in re.findall(r'"[^"]*"|[^,]+', text) if value.strip()]


def numbers(values):
    return [float(number) for value in values for number in value.split(",") if number.strip()]


def table_value(group, templates, variables):
    values = numbers(group["attributes"].get("values", []))
    template = templates.get(group["args"][0]) if group["args"] else None
    if group["args"] and group["args"][0] == "scalar":
        if len(values) != 1:
            raise ViewError("scalar table without one value")
        return values[0]
    if template is None:
        raise ViewError(f"table template {group['args']} not found")
    axes = []
    for index in (1, 2):
        key = f"index_{index}"
        variable = template["attributes"].get(f"variable_{index}")
        if variable is None:
            break
        points = numbers(group["attributes"].get(key, template["attributes"].get(key, [])))
        if variable not in variables:
            raise ViewError(f"no value for table variable {variable}")
        axes.append((points, variables[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1])
    if len(axes) == 2:
        rows = [values[row * len(axes[1][0]):(row + 1) * len(axes[1][0])] for row in range(len(axes[0][0]))]
        return interpolate(axes[0][0], [interpolate(axes[1][0], row, axes[1][1]) for row in rows], axes[0][1])
    raise ViewError("table with no axis")


# Linear between points, and beyond the ends as the timer extrapolates
def interpolate(points, values, x):
    if len(points) != len(values) or not points:
        raise ViewError("table size differs from its index")
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and x > points[index + 1]:
        index += 1
    x1, x2 = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x1) / (x2 - x1)


def liberty_arcs(path, design, loads, ports):
    library = read_liberty(path)
    libraries = [group for group in library["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["args"] == [design]]
    if len(cells) != 1:
        raise ViewError(f"{path} has no cell {design}")
    pins = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins += [child for child in group["groups"] if child["kind"] == "pin"]
    arcs = {}
    kinds = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
             "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
             "rising_edge": ("clock_to_output", "rise"), "falling_edge": ("clock_to_output", "fall")}
    for pin in pins:
        name = pin["args"][0]
        if not ports.fullmatch(name):
            continue
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            timing_type = timing["attributes"].get("timing_type")
            if timing_type not in kinds:
                continue
            kind, clock_edge = kinds[timing_type]
            related = timing["attributes"].get("related_pin")
            for table in timing["groups"]:
                transition = {"rise_constraint": "rise", "fall_constraint": "fall",
                              "cell_rise": "rise", "cell_fall": "fall"}.get(table["kind"])
                if transition is None:
                    continue
                # Add the pin's own capacitance to the port's load, as a timer does
                load = loads.get(name)
                if kind == "clock_to_output":
                    if load is None or "capacitance" not in pin["attributes"]:
                        raise ViewError(f"no load or pin capacitance known for {name}")
                    load += float(pin["attributes"]["capacitance"])
                variables = {"constrained_pin_transition": 0.0, "related_pin_transition": 0.0,
                             "input_net_transition": 0.0, "total_output_net_capacitance": load}
                arcs[(kind, name, transition, related, clock_edge)] = table_value(table, templates, variables)
    return arcs


def read_timing(path):
    rows = {}
    loads = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            fields = raw.rstrip("\n").split("\t")
            if fields[0] == "load" and len(fields) == 3:
                loads[fields[1]] = float(fields[2])
            elif len(fields) == 8:
                timing, kind, port, transition, clock, clock_edge, value, endpoint = fields
                rows.setdefault(timing, {})[(kind, port, transition, clock, clock_edge)] = (float(value), endpoint)
            else:
                raise ViewError(f"{path}:{number}: unparsed line: {raw.strip()}")
    return rows, loads


# Part (b): the Liberty's port arcs against the block's own timing
def check_liberty(arguments):
    failures = []
    rows, loads = read_timing(arguments.timing)
    model = rows.get("model", {})
    derated = rows.get("derated", {})
    say(f"reading {arguments.liberty}")
    arcs = liberty_arcs(arguments.liberty, arguments.design, loads, re.compile(arguments.ports))
    corner = arguments.corner
    labels = {"setup": "setup", "hold": "hold", "clock_to_output": "clock-to-output"}
    for kind, label in labels.items():
        block = {key: value for key, value in model.items() if key[0] == kind}
        liberty = {key: value for key, value in arcs.items() if key[0] == kind}
        faults = []
        if not block:
            faults.append("the block has no such path at these ports")
        if not liberty:
            faults.append("the Liberty has no such arc at these ports")
        for key in sorted(set(block) - set(liberty)):
            faults.append(f"no Liberty arc for {describe(key)}, which the block times ({block[key][1]})")
        for key in sorted(set(liberty) - set(block)):
            faults.append(f"Liberty arc {describe(key)} has no path in the block")
        worst = (0.0, None)
        for key in sorted(set(block) & set(liberty)):
            difference = liberty[key] - block[key][0]
            if worst[1] is None or abs(difference) > abs(worst[0]):
                worst = (difference, key)
        where = "nothing compared"
        if worst[1] is not None:
            key = worst[1]
            where = f"{describe(key)}, Liberty {liberty[key]:.4f} ns, block {block[key][0]:.4f} ns ({block[key][1]})"
        over = sum(1 for key in set(block) & set(liberty) if abs(liberty[key] - block[key][0]) > TOLERANCE_NS)
        if over:
            faults.insert(0, f"arcs off by more than {TOLERANCE_NS * 1000:.0f} ps: {over}")
        count = len(set(block) & set(liberty))
        report(f"{label} {corner}", faults, f"{count} arcs, worst difference "
               f"{worst[0] * 1000:+.1f} ps at {where}", failures)

        # Show how far the Liberty lies below the block's timing with derates
        derated_block = {key: value for key, value in derated.items() if key[0] == kind}
        shared = sorted(set(derated_block) & set(liberty))
        if shared:
            difference, key = min((liberty[key] - derated_block[key][0], key) for key in shared)
            say(f"note: {label} {corner} with the SDC's derates: Liberty {difference * 1000:+.1f} ps from the "
                f"block at {describe(key)}, block {derated_block[key][0]:.4f} ns")
    early = {key: value for key, value in derated.items() if key[0] == "clock_to_output_early"}
    shared = [key for key in early if ("clock_to_output",) + key[1:] in arcs]
    if shared:
        difference, key = max((arcs[("clock_to_output",) + key[1:]] - early[key][0], key) for key in shared)
        say(f"note: early clock-to-output {corner} with the SDC's derates: the Liberty's one arc "
            f"{difference * 1000:+.1f} ps from the block at {describe(key)}, block {early[key][0]:.4f} ns")
    return failures


def describe(key):
    kind, port, transition, clock, clock_edge = key
    return f"{port} {transition} against {clock} {clock_edge}"


# Partition layouts in the merged GDS
def check_merge(arguments):
    import klayout.db as db
    failures = []
    say(f"reading {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ViewError(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]
    for path in arguments.partition:
        say(f"reading {path}")
        source = db.Layout()
        source.read(path)
        block = source.top_cell()
        target = layout.cell(block.name)
        faults = []
        if target is None:
            report(f"merge {block.name}", [f"{arguments.gds} has no cell {block.name}"], path, failures)
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == target.cell_index())
        if placed == 0:
            faults.append(f"{top.name} places no {block.name}")
        if target.child_instances() != block.child_instances():
            faults.append(f"{target.child_instances()} instances in the merged cell, {block.child_instances()} in {path}")
        for index in source.layer_indexes():
            info = source.get_info(index)
            merged = layout.find_layer(info)
            count = block.shapes(index).size()
            merged_count = target.shapes(merged).size() if merged is not None else 0
            if count != merged_count:
                faults.append(f"layer {info}: {merged_count} shapes in the merged cell, {count} in {path}")
        empty = sorted({layout.cell(index).name for index in target.each_child_cell()
                        if layout.cell(index).is_empty()})
        if empty:
            faults.append(f"{len(empty)} empty cells under {block.name}: {' '.join(empty[:10])}")
        if target.dbbox() != block.dbbox():
            faults.append(f"bounding box {target.dbbox()} in the merged cell, {block.dbbox()} in {path}")
        report(f"merge {block.name}", faults, f"{placed} placements in {top.name}, {target.child_instances()} "
               f"instances in the merged cell and {block.child_instances()} in {path}", failures)
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout")
    layout.add_argument("--design", required=True)
    layout.add_argument("--lef", required=True)
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--gds", required=True)
    layout.add_argument("--tech-lef", required=True)
    layout.add_argument("--supply-layer", default="TopMetal2")
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--design", required=True)
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--timing", required=True)
    liberty.add_argument("--corner", required=True)
    liberty.add_argument("--ports", default=r"fe_.*|link_.*")
    merge = commands.add_parser("merge")
    merge.add_argument("--gds", required=True)
    merge.add_argument("--partition", action="append", required=True)
    arguments = parser.parse_args()
    try:
        failures = {"layout": check_layout, "liberty": check_liberty, "merge": check_merge}[arguments.command](arguments)
    except (OSError, ViewError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL {arguments.command}: {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
