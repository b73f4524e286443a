#!/usr/bin/env python3
"""Skalica-RUA hand-off view check"""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Liberty arcs may differ from flat timing by this much. The model's
# clock-to-output tables take the port load as the driver's whole load, so
# they leave out the block's own wire to the pin, a picosecond or two here.
TOLERANCE_PS = 3.0

# Load at which clock-to-output is compared, the specification's port load
LOAD_FF = 5.0

# An obstruction may stop this short of a pin, to leave the chip's router
# the layer's spacing to it
PIN_CLEARANCE = 0.1

SUPPLIES = {"VDD": "power", "VSS": "ground"}
SUPPLY_LAYER = "M7"
ROUTING_LAYERS = [f"M{level}" for level in range(1, 8)]
CORNERS = {"ss": {"voltage": 0.63, "temperature": 100.0}, "ff": {"voltage": 0.77, "temperature": 0.0}}
VIEWS = ["rua.gds", "rua.v", "rua_physical.v", "rua.lef", "rua.spef", "rua_func.sdc", "rua_shift.sdc",
         "rua_func_model.sdc", "rua_func_ss.lib", "rua_func_ff.lib", "rua_lane_report.txt",
         "constraints/rua_func.sdc", "constraints/rua_shift.sdc", "constraints/rua_common.tcl"]
CLOCKS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "cfg_clk"]


def expected_edge(port):
    if port.startswith("rx_"):
        return "west"
    if port.startswith("rtr_"):
        return "east"
    return "south"


class Results:
    def __init__(self, quiet=False):
        self.items = []
        self.quiet = quiet

    def add(self, name, ok, detail):
        self.items.append((name, ok, detail))
        if not self.quiet:
            print(f"  {'PASS' if ok else 'FAIL'}  {name:28s} {detail}", flush=True)

    def failed(self):
        return [name for name, ok, _ in self.items if not ok]


def run(results, name, function, *args):
    """Run one check; a check that cannot run fails."""
    try:
        ok, detail = function(*args)
    except Exception as error:
        ok, detail = False, f"could not run: {type(error).__name__}: {error}"
    results.add(name, ok, detail)


# Readers

def rtl_ports(path):
    text = Path(path).read_text()
    header = re.search(r"module\s+rua\s*#\s*\((.*?)\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module rua header in {path}")
    parameters = {name: int(value) for name, value in
                  re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", header.group(1))}
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"(input|output|inout)\s+logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)", header.group(2)):
        width = 1
        if msb:
            high = evaluate(msb, parameters)
            low = evaluate(lsb, parameters)
            width = abs(high - low) + 1
        ports[name] = (direction, width)
    return ports


def evaluate(expression, parameters):
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(parameters[match.group(0)]), expression)
    if not re.fullmatch(r"[\d\s+\-*()]+", expression):
        raise ValueError(f"cannot evaluate {expression}")
    return int(eval(expression))


def netlist_ports(path):
    ports = {}
    with open(path) as netlist:
        started = False
        for line in netlist:
            if line.startswith("module rua"):
                started = True
                continue
            if not started:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                ports[name] = (direction, width)
            elif re.match(r"\s*(wire|[A-Za-z]\w*\s+\S+\s*\()", line):
                break
    if not ports:
        raise ValueError(f"no ports of rua in {path}")
    return ports


def read_lef(path):
    lef = {"pins": {}, "obstructions": {}, "size": None}
    pin = None
    layer = None
    in_obstructions = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in lef["pins"]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstructions:
            in_obstructions = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1].lower()
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if pin is not None:
                pin["shapes"].append((layer, rect))
            elif in_obstructions:
                lef["obstructions"].setdefault(layer, []).append(rect)
    if lef["size"] is None:
        raise ValueError(f"no SIZE in {path}")
    return lef


def lef_ports(lef):
    ports = {}
    for name, pin in lef["pins"].items():
        if name in SUPPLIES:
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        direction = {"input": "input", "output": "output", "inout": "inout"}.get(pin["direction"])
        entry = ports.setdefault(base, {"direction": set(), "indices": set()})
        entry["direction"].add(direction)
        entry["indices"].add(index)
    return {base: (next(iter(entry["direction"])) if len(entry["direction"]) == 1 else "mixed",
                   len(entry["indices"]) if entry["indices"] != {None} else 1)
            for base, entry in ports.items()}


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group_body():
        nonlocal position
        body = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                body.append(("attribute", name, " ".join(value).strip('"')))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children = group_body()
                    position += 1
                    body.append(("group", name, arguments, children))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    body.append(("complex", name, arguments))
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after {name} in {path}")
        return body

    body = group_body()
    libraries = [item for item in body if item[0] == "group" and item[1] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def attributes(group):
    return {item[1]: item[2] for item in group[3] if item[0] == "attribute"}


def children(group, name):
    return [item for item in group[3] if item[0] == "group" and item[1] == name]


def liberty_cell(library):
    cells = children(library, "cell")
    if len(cells) != 1 or cells[0][2] != ["rua"]:
        raise ValueError(f"library {library[2]} does not hold exactly the cell rua")
    return cells[0]


def liberty_ports(library):
    types = {}
    for group in children(library, "type"):
        values = attributes(group)
        types[group[2][0]] = abs(int(values["bit_from"]) - int(values["bit_to"])) + 1
    ports = {}
    cell = liberty_cell(library)
    for bus in children(cell, "bus"):
        values = attributes(bus)
        width = types[values["bus_type"]]
        members = children(bus, "pin")
        if len(members) != width:
            raise ValueError(f"bus {bus[2][0]} has {len(members)} pins for a width of {width}")
        ports[bus[2][0]] = (values["direction"], width)
    for pin in children(cell, "pin"):
        ports[pin[2][0]] = (attributes(pin)["direction"], 1)
    return ports


def table_value(group, load):
    values = [float(value) for argument in
              [item[2] for item in group[3] if item[0] == "complex" and item[1] == "values"][0]
              for value in argument.split(",")]
    indices = [item[2] for item in group[3] if item[0] == "complex" and item[1] == "index_1"]
    if not indices:
        if len(values) != 1:
            raise ValueError("a table without index holds several values")
        return values[0]
    axis = [float(value) for value in indices[0][0].split(",")]
    for low in range(len(axis) - 1):
        if load <= axis[low + 1] or low == len(axis) - 2:
            share = (load - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


ARC_KINDS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
             "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
             "rising_edge": ("clock_to_output", "rise"), "falling_edge": ("clock_to_output", "fall")}


def liberty_arcs(library):
    arcs = {}
    cell = liberty_cell(library)
    pins = children(cell, "pin") + [pin for bus in children(cell, "bus") for pin in children(bus, "pin")]
    for pin in pins:
        for timing in children(pin, "timing"):
            values = attributes(timing)
            kind = ARC_KINDS.get(values.get("timing_type"))
            if not kind:
                continue
            tables = [group for group in timing[3] if group[0] == "group"
                      and group[1] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables:
                raise ValueError(f"arc {values['timing_type']} at {pin[2][0]} has no table")
            value = max(table_value(table, LOAD_FF) for table in tables)
            arcs[(kind[0], pin[2][0], values["related_pin"], kind[1])] = value
    return arcs


def read_table(path):
    rows = []
    comments = {}
    with open(path) as table:
        header = None
        for line in table:
            line = line.rstrip("\n")
            if line.startswith("#"):
                words = line[1:].split()
                comments[words[0]] = words[1:]
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            rows.append(dict(zip(header, fields)))
    return comments, rows


def read_flat(path):
    _, rows = read_table(path)
    if not rows:
        raise ValueError(f"no figures in {path}")
    return {(row["kind"], row["port"], row["clock"], row["edge"]): float(row["ps"]) for row in rows}


# Checks

def compare_ports(label, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    problems = []
    if missing:
        problems.append(f"missing {', '.join(missing[:5])}")
    if extra:
        problems.append(f"not in the RTL {', '.join(extra[:5])}")
    for name in wrong[:5]:
        problems.append(f"{name} is {found[name][0]} [{found[name][1]}] against {expected[name][0]} [{expected[name][1]}]")
    if problems:
        return False, f"{label}: " + "; ".join(problems)
    bits = sum(width for _, width in expected.values())
    return True, f"{len(expected)} ports, {bits} bits as in the RTL"


def check_lef_ports(views, rtl):
    return compare_ports("LEF", lef_ports(read_lef(views / "rua.lef")), rtl)


def check_lef_supplies(views, _rtl):
    lef = read_lef(views / "rua.lef")
    problems = []
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            problems.append(f"no pin {name}")
            continue
        if pin["use"] != use:
            problems.append(f"{name} has USE {pin['use']}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            problems.append(f"{name} on {', '.join(sorted(layers)) or 'no layer'}")
    if problems:
        return False, "; ".join(problems)
    counts = ", ".join(f"{name} {len(lef['pins'][name]['shapes'])}" for name in SUPPLIES)
    return True, f"straps on {SUPPLY_LAYER}: {counts}"


def check_lef_pins(views, pins_file):
    lef = read_lef(views / "rua.lef")
    comments, rows = read_table(pins_file)
    placed = {}
    for row in rows:
        rect = tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
        placed.setdefault(row["pin"], []).append((row["layer"], rect))
    die = tuple(float(value) for value in comments["die"])
    problems = []
    if abs(lef["size"][0] - (die[2] - die[0])) > 0.001 or abs(lef["size"][1] - (die[3] - die[1])) > 0.001:
        problems.append(f"SIZE {lef['size'][0]} x {lef['size'][1]} against the die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
    names = set(lef["pins"])
    for name in sorted(set(placed) - names):
        problems.append(f"{name} is placed but not in the LEF")
    for name in sorted(names - set(placed)):
        problems.append(f"{name} is in the LEF but not placed")
    for name in sorted(names & set(placed)):
        shapes = sorted(lef["pins"][name]["shapes"])
        if len(shapes) != len(placed[name]) or any(
                layer != placed_layer or max(abs(a - b) for a, b in zip(rect, placed_rect)) > 0.0015
                for (layer, rect), (placed_layer, placed_rect) in zip(shapes, sorted(placed[name]))):
            problems.append(f"{name} at {shapes} against placed {sorted(placed[name])}")
    if problems:
        return False, f"{len(problems)} differences: " + "; ".join(problems[:4])
    layers = {}
    for name in names:
        for layer, _ in lef["pins"][name]["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    return True, f"{len(names)} pins as placed, supplies included ({', '.join(f'{count} shapes on {layer}' for layer, count in sorted(layers.items()))})"


def pin_edges(lef, die_size):
    width, height = die_size
    edges = {}
    for name, pin in lef["pins"].items():
        if name in SUPPLIES:
            continue
        found = set()
        for _, (x1, y1, x2, y2) in pin["shapes"]:
            if x1 <= 0.0005:
                found.add("west")
            if x2 >= width - 0.0005:
                found.add("east")
            if y1 <= 0.0005:
                found.add("south")
            if y2 >= height - 0.0005:
                found.add("north")
        edges[name] = found
    return edges


def check_lef_edges(views, _rtl):
    lef = read_lef(views / "rua.lef")
    problems = []
    counts = {}
    for name, found in sorted(pin_edges(lef, lef["size"]).items()):
        base = re.sub(r"\[\d+\]$", "", name)
        want = expected_edge(base)
        if found != {want}:
            problems.append(f"{name} on {', '.join(sorted(found)) or 'no edge'}, not {want}")
        counts[want] = counts.get(want, 0) + 1
    if problems:
        return False, f"{len(problems)} pins off their edge: " + "; ".join(problems[:4])
    return True, ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(rect, box):
    return box[0] <= rect[0] + 1e-6 and box[1] <= rect[1] + 1e-6 and rect[2] <= box[2] + 1e-6 and rect[3] <= box[3] + 1e-6


def uncovered(outline, rects):
    """The parts of the outline that no rectangle covers, as slabs between rectangle edges."""
    left, bottom, right, top = outline
    cuts = sorted({left, right} | {value for rect in rects for value in (rect[0], rect[2]) if left < value < right})
    found = []
    for x1, x2 in zip(cuts, cuts[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= x1 + 1e-6 and rect[2] >= x2 - 1e-6)
        y = bottom
        for low, high in spans:
            if low > y + 1e-6:
                found.append((x1, y, x2, low))
            y = max(y, high)
        if y < top - 1e-6:
            found.append((x1, y, x2, top))
    return found


def check_lef_obstructions(views, _rtl):
    lef = read_lef(views / "rua.lef")
    width, height = lef["size"]
    problems = []
    layers = lef["obstructions"]
    for layer in ROUTING_LAYERS:
        rects = layers.get(layer, [])
        if not rects:
            problems.append(f"nothing on {layer}")
            continue
        if any(x1 < -0.0005 or y1 < -0.0005 or x2 > width + 0.0005 or y2 > height + 0.0005
               for x1, y1, x2, y2 in rects):
            problems.append(f"{layer} reaches outside the outline")
        pins = [rect for pin in lef["pins"].values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        near = [(x1 - PIN_CLEARANCE, y1 - PIN_CLEARANCE, x2 + PIN_CLEARANCE, y2 + PIN_CLEARANCE)
                for x1, y1, x2, y2 in pins]
        open_rects = uncovered((0.0, 0.0, width, height), rects + pins)
        stray = [rect for rect in open_rects if not any(inside(rect, box) for box in near)]
        if stray:
            problems.append(f"{layer} leaves {sum(area(rect) for rect in stray):.2f} um2 open away from the pins, "
                            f"first at {', '.join(f'{value:.3f}' for value in stray[0])}")
        if any(overlaps(rect, pin) for rect in rects for pin in pins):
            problems.append(f"{layer} covers a pin")
    others = sorted(set(layers) - set(ROUTING_LAYERS))
    if others:
        problems.append(f"obstructions on {', '.join(others)}, which are no routing layers")
    if problems:
        return False, "; ".join(problems[:5])
    return True, f"{', '.join(ROUTING_LAYERS)} covered, pins left open"


def check_netlist(views, rtl, file_name, supplies):
    expected = dict(rtl)
    if supplies:
        expected.update({name: ("inout", 1) for name in SUPPLIES})
    return compare_ports(file_name, netlist_ports(views / file_name), expected)


PHYSICAL_ONLY = re.compile(r"(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^ ([A-Za-z]\w*) (\S+) +\(", re.M)


def instance_masters(path):
    counts = {}
    for master, _ in INSTANCE.findall(Path(path).read_text()):
        counts[master] = counts.get(master, 0) + 1
    return counts


def check_netlist_cells(views):
    logical = instance_masters(views / "rua.v")
    physical = instance_masters(views / "rua_physical.v")
    problems = []
    left = sum(count for master, count in logical.items() if PHYSICAL_ONLY.match(master))
    if left:
        problems.append(f"rua.v holds {left} fill, decap or tap cells")
    only = sum(count for master, count in physical.items() if PHYSICAL_ONLY.match(master))
    if not only:
        problems.append("rua_physical.v holds no fill, decap or tap cell")
    differing = sorted(master for master in set(logical) | set(physical)
                       if not PHYSICAL_ONLY.match(master) and logical.get(master) != physical.get(master))
    if differing:
        problems.append(f"the netlists differ in {', '.join(differing[:5])}")
    if problems:
        return False, "; ".join(problems)
    ties = sum(count for master, count in logical.items() if master.startswith("TIE"))
    return True, (f"{sum(logical.values())} instances, {ties} of them tie cells; "
                  f"{only} fill, decap and tap cells in rua_physical.v only")


def check_liberty_ports(views, rtl, corner):
    return compare_ports(f"rua_func_{corner}.lib", liberty_ports(read_liberty(views / f"rua_func_{corner}.lib")), rtl)


def check_liberty_corner(views, corner):
    library = read_liberty(views / f"rua_func_{corner}.lib")
    values = attributes(library)
    name = library[2][0]
    voltage = float(values["nom_voltage"])
    temperature = float(values["nom_temperature"])
    want = CORNERS[corner]
    if name != f"rua_func_{corner}" or abs(voltage - want["voltage"]) > 0.001 or abs(temperature - want["temperature"]) > 0.1:
        return False, f"library {name} at {voltage} V, {temperature} C, not {corner.upper()}"
    return True, f"library {name} at {voltage} V, {temperature:g} C"


def check_liberty_cell(views, corner, pins_file):
    library = read_liberty(views / f"rua_func_{corner}.lib")
    cell = liberty_cell(library)
    comments, _ = read_table(pins_file)
    x1, y1, x2, y2 = (float(value) for value in comments["die"])
    problems = []
    area_text = attributes(cell).get("area", "")
    if not re.fullmatch(r"[0-9.]+", area_text) or abs(float(area_text) - (x2 - x1) * (y2 - y1)) > 0.01:
        problems.append(f"area '{area_text}' is not the outline's {(x2 - x1) * (y2 - y1):.3f} um2")
    supplies = {group[2][0]: attributes(group) for group in children(cell, "pg_pin")}
    maps = {item[2][0]: float(item[2][1]) for item in library[3] if item[0] == "complex" and item[1] == "voltage_map"}
    for name, use in SUPPLIES.items():
        if supplies.get(name, {}).get("pg_type") != f"primary_{use}":
            problems.append(f"no {use} pin {name}")
    if abs(maps.get("VDD", -1) - CORNERS[corner]["voltage"]) > 0.001 or maps.get("VSS") != 0:
        problems.append(f"voltage map {maps}")
    if problems:
        return False, "; ".join(problems)
    return True, f"area {float(area_text):.1f} um2, VDD at {maps['VDD']} V, VSS"


def check_liberty_read(views):
    """Let OpenSTA read both models, so that a syntax fault shows."""
    script = "".join(f"read_liberty {views.resolve() / f'rua_func_{corner}.lib'}\n"
                     f"puts \"{corner}: [llength [[[sta::find_liberty rua_func_{corner}] find_liberty_cell rua] "
                     f"find_liberty_ports_matching * 0 0]] ports\"\n"
                     for corner in CORNERS)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as file:
        file.write(script)
        file.flush()
        run_log = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", file.name],
                                 capture_output=True, text=True, timeout=300)
    found = dict(re.findall(r"^(\w+): (\d+) ports$", run_log.stdout, re.M))
    errors = [line for line in (run_log.stdout + run_log.stderr).splitlines()
              if re.search(r"\b(Error|ERROR|WARNING)\b", line)]
    if run_log.returncode or set(found) != set(CORNERS) or errors:
        return False, f"OpenSTA: {'; '.join(errors[:3]) or run_log.stderr.strip()[-200:] or 'no port count'}"
    return True, ", ".join(f"{corner.upper()} {count} ports" for corner, count in found.items()) + " read by OpenSTA"


def check_liberty_timing(views, corner, flat_file):
    arcs = liberty_arcs(read_liberty(views / f"rua_func_{corner}.lib"))
    flat = read_flat(flat_file)
    ports = {key[1] for key in flat}
    model = {key: value for key, value in arcs.items() if key[1] in ports}
    problems = []
    for key in sorted(set(flat) - set(model)):
        problems.append(f"no {key[0]} arc {key[1]} from {key[2]} {key[3]}")
    for key in sorted(set(model) - set(flat)):
        problems.append(f"{key[0]} arc {key[1]} from {key[2]} {key[3]} has no flat figure")
    worst = {}
    for key in sorted(set(model) & set(flat)):
        difference = model[key] - flat[key]
        if key[0] not in worst or abs(difference) > abs(worst[key[0]][0]):
            worst[key[0]] = (difference, key)
        if abs(difference) > TOLERANCE_PS:
            problems.append(f"{key[0]} {key[1]} from {key[2]} {key[3]}: Liberty {model[key]:.1f} ps, flat {flat[key]:.1f} ps")
    summary = ", ".join(f"{kind} {difference:+.1f} ps at {key[1]}" for kind, (difference, key) in sorted(worst.items()))
    if problems:
        return False, f"{len(problems)} arcs off by more than {TOLERANCE_PS} ps: " + "; ".join(problems[:3])
    return True, f"{len(flat)} arcs within {TOLERANCE_PS} ps, largest {summary}"


def check_model_sdc(views):
    text = (views / "rua_func_model.sdc").read_text()
    written = (views / "rua_func.sdc").read_text()
    problems = []
    for clock in CLOCKS:
        if f"create_clock -name {clock} " not in text or f"create_clock -name {clock} " not in written:
            problems.append(f"no clock {clock}")
        if re.search(r"^set_driving_cell .*\{" + clock + r"\}", text, re.M):
            problems.append(f"driving cell on {clock}")
        if not re.search(r"^set_driving_cell .*\{" + clock + r"\}", written, re.M):
            problems.append(f"rua_func.sdc has no driving cell on {clock}")
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(CLOCKS)} clocks, no driving cell on their ports"


MODES = {
    "func": {"periods": {"core_clk": 1000, "rx_clk": 1000, "cfg_clk": 10000}, "scan_en": 0,
             "inputs": ("rx_data", "rtr_credit", "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata"),
             "outputs": ("rtr_", "cfg_ack", "cfg_rdata")},
    "shift": {"periods": {"core_clk": 5000, "rx_clk": 5000, "cfg_clk": 5000}, "scan_en": 1,
              "inputs": ("rx_data", "rtr_credit", "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "scan_in"),
              "outputs": ("rtr_", "cfg_ack", "cfg_rdata", "scan_out")},
}


def port_bits(rtl, direction, prefixes):
    bits = set()
    for name, (port_direction, width) in rtl.items():
        if port_direction == direction and name.startswith(prefixes):
            bits |= {name} if width == 1 else {f"{name}[{index}]" for index in range(width)}
    return bits


def check_sdc_modes(views, rtl):
    problems = []
    summary = []
    for mode, want in MODES.items():
        text = (views / f"rua_{mode}.sdc").read_text()
        for clock, period in re.findall(r"^create_clock -name (\S+) -period ([0-9.]+)", text, re.M):
            expected = want["periods"]["rx_clk" if clock.startswith("rx_clk") else clock]
            if abs(float(period) - expected) > 0.01:
                problems.append(f"{mode}: {clock} at {period} ps")
        clocks = set(re.findall(r"^create_clock -name (\S+)", text, re.M))
        if clocks != set(CLOCKS):
            problems.append(f"{mode}: clocks {', '.join(sorted(clocks))}")
        if f"set_case_analysis {want['scan_en']} [get_ports {{scan_en}}]" not in text:
            problems.append(f"{mode}: scan_en not held at {want['scan_en']}")
        for command, direction, prefixes in (("set_input_delay", "input", want["inputs"]),
                                             ("set_output_delay", "output", want["outputs"])):
            lines = re.findall(r"^" + command + r" .*$", text, re.M)
            delayed = {match for line in lines for match in re.findall(r"\[get_ports \{([^}]+)\}\]$", line)}
            expected = port_bits(rtl, direction, prefixes)
            if delayed != expected:
                problems.append(f"{mode}: {command} on {len(delayed)} ports, not the {len(expected)} expected")
            # Lane data is timed at the pins in functional mode, every other
            # port from its clock's mean arrival
            for line in lines:
                port = re.search(r"\[get_ports \{([^}]+)\}\]$", line).group(1)
                at_pin = mode == "func" and port.startswith("rx_data")
                if ("-reference_pin" in line) == at_pin:
                    problems.append(f"{mode}: {port} is timed {'from a reference pin' if at_pin else 'at the pin'}")
                    break
        for derate in (r"set_timing_derate -early 0\.95", r"set_timing_derate -late 1\.05",
                       r"set_timing_derate -cell_delay -early 0\.90+ \[get_lib_cells \{fakeregfile_128x64/",
                       r"set_timing_derate -cell_delay -late 1\.10+ \[get_lib_cells \{fakeregfile_128x64/"):
            if not re.search("^" + derate, text, re.M):
                problems.append(f"{mode}: no {derate.replace(chr(92), '')}")
        summary.append(f"{mode} {len(clocks)} clocks, scan_en {want['scan_en']}")
    if problems:
        return False, "; ".join(problems[:5])
    return True, ", ".join(summary) + "; lanes at the pins, other ports at reference pins; derates"


def check_spef(views):
    with open(views / "rua.spef") as spef:
        head = [next(spef) for _ in range(20)]
    design = [line.split()[1].strip('"') for line in head if line.startswith("*DESIGN ")]
    if design != ["rua"]:
        return False, f"design {design} in the SPEF header"
    size = (views / "rua.spef").stat().st_size
    return True, f"design rua, {size / 1e6:.0f} MB"


def check_gds(views):
    with open(views / "rua.gds", "rb") as gds:
        record = gds.read(4)
    if len(record) < 4 or record[2:4] != b"\x00\x02":
        return False, "no GDS header record"
    return True, f"{(views / 'rua.gds').stat().st_size / 1e6:.0f} MB"


def check_files(views):
    missing = [name for name in VIEWS if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        return False, f"missing or empty: {', '.join(missing)}"
    return True, f"{len(VIEWS)} views"


def check_all(views, arguments, results):
    views = Path(views)
    run(results, "views.files", check_files, views)
    try:
        rtl = rtl_ports(arguments.rtl)
    except Exception as error:
        results.add("rtl.ports", False, f"could not run: {error}")
        return
    run(results, "gds.header", check_gds, views)
    run(results, "netlist.ports", check_netlist, views, rtl, "rua.v", False)
    run(results, "netlist.physical_ports", check_netlist, views, rtl, "rua_physical.v", True)
    run(results, "netlist.cells", check_netlist_cells, views)
    run(results, "lef.ports", check_lef_ports, views, rtl)
    run(results, "lef.supplies", check_lef_supplies, views, rtl)
    run(results, "lef.pins", check_lef_pins, views, arguments.pins)
    run(results, "lef.edges", check_lef_edges, views, rtl)
    run(results, "lef.obstructions", check_lef_obstructions, views, rtl)
    run(results, "liberty.read", check_liberty_read, views)
    run(results, "spef.design", check_spef, views)
    run(results, "sdc.modes", check_sdc_modes, views, rtl)
    run(results, "sdc.model", check_model_sdc, views)
    for corner, flat in (("ss", arguments.flat_ss), ("ff", arguments.flat_ff)):
        run(results, f"liberty.{corner}.ports", check_liberty_ports, views, rtl, corner)
        run(results, f"liberty.{corner}.corner", check_liberty_corner, views, corner)
        run(results, f"liberty.{corner}.cell", check_liberty_cell, views, corner, arguments.pins)
        run(results, f"liberty.{corner}.timing", check_liberty_timing, views, corner, flat)


# Pin map for the integration notes

def pin_map(lef_path):
    lef = read_lef(lef_path)
    width, height = lef["size"]
    edges = pin_edges(lef, lef["size"])
    groups = {}
    for name, pin in lef["pins"].items():
        if name in SUPPLIES:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        index = re.search(r"\[(\d+)\]$", name)
        layers = sorted({layer for layer, _ in pin["shapes"]})
        edge = ",".join(sorted(edges[name])) or "inside"
        x1, y1, x2, y2 = pin["shapes"][0][1]
        position = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        entry = groups.setdefault((edge, "/".join(layers), base), {"indices": [], "positions": []})
        entry["indices"].append(int(index.group(1)) if index else None)
        entry["positions"].append(position)
    rows = []
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    for (edge, layer, base), entry in sorted(groups.items(), key=lambda item: (
            order.get(item[0][0], 4), min(item[1]["positions"]))):
        positions = sorted(entry["positions"])
        indices = [index for index in entry["indices"] if index is not None]
        name = f"``{base}[{max(indices)}:{min(indices)}]``" if indices else f"``{base}``"
        span = f"{positions[0]:.3f}" if len(positions) == 1 else f"{positions[0]:.3f} to {positions[-1]:.3f}"
        steps = sorted({round(after - before, 3) for before, after in zip(positions, positions[1:])})
        pitch = "" if not steps else (f"{steps[0]:.3f}" if len(steps) == 1 else f"{steps[0]:.3f} to {steps[-1]:.3f}")
        rows.append((edge, layer, name, str(len(positions)), span, pitch))
    for supply in SUPPLIES:
        shapes = lef["pins"][supply]["shapes"]
        centres = sorted((rect[0] + rect[2]) / 2 for _, rect in shapes)
        layers = "/".join(sorted({layer for layer, _ in shapes}))
        strap = shapes[0][1][2] - shapes[0][1][0]
        steps = sorted({round(after - before, 3) for before, after in zip(centres, centres[1:])})
        rows.append(("straps", layers, f"``{supply}``, {strap:.3f} um wide", str(len(shapes)),
                     f"{centres[0]:.3f} to {centres[-1]:.3f}", ", ".join(f"{step:.3f}" for step in steps)))
    heading = ("Edge", "Layer", "Pins", "Count", "Centres (um)", "Pitch (um)")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. Generated by make views-pin-map (scripts/check_views.py --pin-map) from the",
             "   abstract rua.lef that make views writes. Do not edit; run it again after the",
             "   layout changes.", "",
             f"The outline is {width:.3f} x {height:.3f} um. Centres count from the south-west",
             "corner, along the edge for signal pins and across the block for the straps.", "",
             rule, "  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


# Faulty views

def make_case(views, case, folder):
    """Copy the views with one of them spoiled as the case says."""
    for name in VIEWS:
        source = Path(views) / name
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.exists():
            target.symlink_to(source.resolve())
    target = folder / case["view"]
    text = target.read_text() if target.exists() else ""
    if target.exists():
        target.unlink()
    for step in case["steps"]:
        if "delete" in step:
            return
        if "copy_of" in step:
            text = (Path(views) / step["copy_of"]).read_text()
        if "pattern" in step:
            text, count = re.subn(step["pattern"], step["replacement"], text, count=1, flags=re.M)
            if count != 1:
                raise ValueError(f"pattern {step['pattern']!r} matches nothing in {case['view']}")
    target.write_text(text)


def self_test(arguments):
    cases = sorted(Path(arguments.self_test).glob("*.json"))
    if not cases:
        print(f"check views: no cases in {arguments.self_test}")
        return 1
    caught = 0
    for path in cases:
        case = json.loads(path.read_text())
        print(f"check views: case {path.stem}: {case['says']}", flush=True)
        results = Results(quiet=True)
        with tempfile.TemporaryDirectory() as folder:
            try:
                make_case(arguments.views, case, Path(folder))
            except Exception as error:
                print(f"  FAIL  {path.stem}: could not make the faulty view: {error}")
                continue
            check_all(folder, arguments, results)
        failed = results.failed()
        unexpected = [name for name in failed if name not in case["fails"]]
        missed = [name for name in case["fails"] if name not in failed]
        for name, ok, detail in results.items:
            if not ok:
                print(f"        {name}: {detail[:160]}")
        if missed or unexpected:
            print(f"  FAIL  {path.stem}: expected {', '.join(case['fails'])} to fail, "
                  f"failed {', '.join(failed) or 'nothing'}")
        else:
            caught += 1
            print(f"  PASS  {path.stem}: {', '.join(failed)} failed as expected")
    print(f"check views self-test: {caught} passed, {len(cases) - caught} failed")
    return 0 if caught == len(cases) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--rtl", help="top-level RTL")
    parser.add_argument("--pins", help="placed pins of the database")
    parser.add_argument("--flat-ss", help="flat port timing at SS")
    parser.add_argument("--flat-ff", help="flat port timing at FF")
    parser.add_argument("--self-test", help="folder of faulty-view cases, each of which must fail")
    parser.add_argument("--pin-map", help="write the pin map table for the integration notes here")
    arguments = parser.parse_args()
    if arguments.pin_map:
        Path(arguments.pin_map).write_text(pin_map(Path(arguments.views) / "rua.lef"))
        print(f"check views: pin map written to {arguments.pin_map}")
        return 0
    for option in ("rtl", "pins", "flat_ss", "flat_ff"):
        if getattr(arguments, option) is None:
            parser.error(f"--{option.replace('_', '-')} is needed to check the views")
    if arguments.self_test:
        return self_test(arguments)
    print(f"check views: {arguments.views} against {arguments.rtl} and the flat layout", flush=True)
    results = Results()
    check_all(arguments.views, arguments, results)
    failed = results.failed()
    print(f"check views: {len(results.items) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
