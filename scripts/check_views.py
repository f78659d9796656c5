#!/usr/bin/env python3
import argparse
import json
import mmap
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import Counter
from pathlib import Path

# PIN PLAN
# Edges follow the floorplan scripts, layers the settings that they read. test_mode is
# a static pin and has no arc in either level's model.
PLANS = {
    "gemm_tile": {
        "edges": [(r".*", "north", "pin_layer")],
        "supply_layer": "M6",
        "static": ["test_mode"],
    },
    "gemm_unit": {
        "edges": [(r"^(act_in|wgt_in)_", "south", "vertical_pin_layer"),
                  (r"^(res_out_.*|clk)$", "north", "vertical_pin_layer"),
                  (r".*", "west", "horizontal_pin_layer")],
        "supply_layer": "M9",
        "static": ["test_mode"],
    },
}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TOLERANCE = 0.0005
# The abstract may cut its obstruction back from a signal pin by a spacing, and 0.1 um is
# above every spacing of M1 to M7, wide metal included.
PIN_CLEARANCE = 0.1
STRAP_TOLERANCE = 0.001
STRAP_SPAN = 0.95


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, what, details=()):
        details = list(details)
        print(("pass  " if condition else "FAIL  ") + what + (": " + ", ".join(details[:6]) if details else ""))
        if not condition:
            self.failures.append(what)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    return path


# RTL PORTS
def bits(direction, name, msb, lsb, scalar):
    if scalar:
        return {name: direction}
    step = 1 if msb >= lsb else -1
    return {f"{name}[{index}]": direction for index in range(lsb, msb + step, step)}


def rtl_ports(design, libraries, top):
    """Port bits of the RTL top, as Yosys elaborates it from the design's files."""
    with tempfile.TemporaryDirectory() as folder:
        listing = Path(folder) / "ports.txt"
        script = " ".join(f"read_liberty -lib {lib};" for lib in libraries)
        script += f" read_slang --ignore-assertions --top {top} {' '.join(design['files'])};"
        script += f" tee -q -o {listing} portlist {top}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not listing.exists():
            raise Failure(f"Yosys could not elaborate {top}: {(result.stdout + result.stderr).strip()[-400:]}")
        return read_port_list(listing.read_text(), top)


def read_port_list(text, top):
    ports = {}
    module = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1]
            continue
        found = re.fullmatch(r"(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)", line.strip())
        if not found or module is None:
            raise Failure(f"unparsed port line: {line!r}")
        if module != top:
            continue
        msb, lsb = int(found[2]), int(found[3])
        ports.update(bits(found[1], found[4], msb, lsb, msb == 0 and lsb == 0))
    if not ports:
        raise Failure(f"no ports of {top} in the port list")
    return ports


# LAYOUT
def read_die(def_path):
    with open(need(def_path)) as channel:
        head = ""
        for line in channel:
            head += line
            found = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
            if found:
                scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head)[1])
                return [int(value) / scale for value in found.groups()]
    raise Failure(f"no DIEAREA in {def_path}")


def read_setup(path):
    settings = {}
    for line in need(path).read_text().splitlines():
        found = re.match(r"^set\s+(\w+)\s+(\S+)\s*(;.*)?$", line)
        if found:
            settings[found[1]] = found[2]
    return settings


def read_straps(def_path, layer, die):
    """Wires of the supply nets on a layer among the DEF's special nets, in microns from the die origin."""
    with open(need(def_path), "rb") as channel, mmap.mmap(channel.fileno(), 0, access=mmap.ACCESS_READ) as data:
        head = data[:8192].decode(errors="replace")
        start = data.find(b"\nSPECIALNETS ")
        end = data.find(b"\nEND SPECIALNETS", start)
        if start < 0 or end < 0:
            raise Failure(f"no SPECIALNETS in {def_path}")
        section = data[start:end].decode(errors="replace")
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head)[1])
    straps = {name: [] for name in SUPPLIES}
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) > 1 and words[0] == "-" and words[1] in SUPPLIES:
            for x0, y0, x1, y1 in special_wires(words, layer, def_path):
                straps[words[1]].append((x0 / scale - die[0], y0 / scale - die[1],
                                         x1 / scale - die[0], y1 / scale - die[1]))
    return straps


def special_wires(words, layer, def_path):
    """Rectangles of one special net's wiring on a layer, in database units. Special wires end
    flush with their points unless a point gives an extension."""
    boxes = []
    wire = None
    index = 2

    def close(wire):
        if wire is None or wire["layer"] != layer:
            return
        half = wire["width"] / 2
        for start, end in zip(wire["points"], wire["points"][1:]):
            first, last = sorted([start, end])
            if start[1] == end[1]:
                boxes.append((first[0] - first[2], start[1] - half, last[0] + last[2], start[1] + half))
            elif start[0] == end[0]:
                boxes.append((start[0] - half, first[1] - first[2], start[0] + half, last[1] + last[2]))
            else:
                raise Failure(f"diagonal wire on {layer} in {def_path}")

    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "NEW" or (word in ("ROUTED", "FIXED", "COVER") and words[index - 1] == "+"):
            close(wire)
            wire = {"layer": following, "width": int(words[index + 2]), "points": []}
            index += 3
        elif word == "+" and following in ("SHAPE", "MASK"):
            index += 3
        elif word == "+" and following == "STYLE" and wire is not None and wire["layer"] == layer:
            raise Failure(f"wire of a style on {layer} in {def_path}")
        elif word == "+" and following == "RECT":
            close(wire)
            wire = None
            if words[index + 2] == layer:
                x0, y0, x1, y1 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
                boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 11
        elif word == "+" and following == "POLYGON" and words[index + 2] == layer:
            raise Failure(f"polygon on {layer} in {def_path}")
        elif word == "+":
            close(wire)
            wire = None
            index += 1
        elif word == "(":
            end = words.index(")", index)
            if wire is not None:
                values = words[index + 1:end]
                last = wire["points"][-1] if wire["points"] else None
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                wire["points"].append((x, y, int(values[2]) if len(values) > 2 else 0))
            index = end + 1
        else:
            index += 1
    close(wire)
    return boxes


def read_lef(path):
    macro = None
    pin = None
    layer = None
    obstruction = False
    for line in need(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise Failure(f"{path} holds more than one macro")
            macro = {"name": words[1], "class": "", "size": None, "pins": {}, "obstructions": {}}
        elif macro is None:
            continue
        elif words[0] == "OBS" and pin is None:
            obstruction = True
            layer = None
        elif obstruction:
            if words[0] == "END":
                obstruction = False
            elif words[0] == "LAYER":
                layer = words[1]
                macro["obstructions"].setdefault(layer, [])
            elif words[0] == "RECT" and layer is not None:
                macro["obstructions"][layer].append(tuple(map(float, words[-4:])))
            else:
                raise Failure(f"unparsed obstruction line in {path}: {line.strip()!r}")
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER" and pin is not None:
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin["shapes"].append((layer, *map(float, words[-4:])))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
    if macro is None:
        raise Failure(f"no macro in {path}")
    return macro


def touches(shape, edge, width, height):
    _, x0, y0, x1, y1 = shape
    return {"north": abs(y1 - height), "south": abs(y0), "west": abs(x0), "east": abs(x1 - width)}[edge] <= TOLERANCE


def check_lef(level, path, ports, die, settings, straps, report):
    macro = read_lef(path)
    plan = PLANS[level]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(macro["name"] == level and macro["class"].startswith("BLOCK"),
                 f"LEF macro {macro['name']} of class {macro['class']}")
    size = macro["size"]
    report.check(size is not None and abs(size[0] - width) <= TOLERANCE and abs(size[1] - height) <= TOLERANCE,
                 f"LEF size {size} is the die {width:.3f} x {height:.3f}")
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(set(signal) == set(ports), f"LEF has the {len(ports)} RTL port bits as pins",
                 [f"missing {name}" for name in sorted(set(ports) - set(signal))]
                 + [f"extra {name}" for name in sorted(set(signal) - set(ports))])
    wrong_direction = [name for name, pin in signal.items() if name in ports and pin["direction"] != ports[name]]
    report.check(not wrong_direction, "LEF pin directions are the RTL's", wrong_direction)
    misplaced = []
    for name, pin in sorted(signal.items()):
        _, edge, variable = next(rule for rule in plan["edges"] if re.search(rule[0], name))
        layer = settings.get(variable)
        if layer is None:
            raise Failure(f"setting {variable} not found")
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
        elif any(shape[0] != layer for shape in pin["shapes"]):
            misplaced.append(f"{name} on {','.join(sorted({shape[0] for shape in pin['shapes']}))}, not {layer}")
        elif not any(touches(shape, edge, width, height) for shape in pin["shapes"]):
            misplaced.append(f"{name} off the {edge} edge")
    report.check(not misplaced, "LEF pins lie on their planned edges and layers", misplaced)
    bad_supplies = []
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            bad_supplies.append(f"{name} missing")
        elif any(shape[0] != plan["supply_layer"] for shape in pin["shapes"]):
            bad_supplies.append(f"{name} off {plan['supply_layer']}")
    report.check(not bad_supplies, f"LEF supply pins VDD and VSS on {plan['supply_layer']}", bad_supplies)
    check_obstructions(macro, signal, plan, settings, (width, height), report)
    check_straps(macro, plan, (width, height), straps, report)


def open_area(rectangles, width, height):
    """Parts of the die that no rectangle covers, as rectangles of a sweep across x."""
    boxes = [(max(x0, 0), max(y0, 0), min(x1, width), min(y1, height)) for x0, y0, x1, y1 in rectangles]
    boxes = [box for box in boxes if box[2] - box[0] > TOLERANCE and box[3] - box[1] > TOLERANCE]
    edges = sorted({0, width} | {box[0] for box in boxes} | {box[2] for box in boxes})
    holes = []
    for left, right in zip(edges, edges[1:]):
        if right - left <= TOLERANCE:
            continue
        reach = 0
        for bottom, top in sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right):
            if bottom > reach + TOLERANCE:
                holes.append((left, reach, right, bottom))
            reach = max(reach, top)
        if reach < height - TOLERANCE:
            holes.append((left, reach, right, height))
    return holes


def surface(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def metal(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    if not found:
        raise Failure(f"{layer} is not a metal layer")
    return int(found[1])


def check_obstructions(macro, signal, plan, settings, die, report):
    found = re.fullmatch(r"M(\d+)-M(\d+)", settings.get("signal_layers", ""))
    if not found:
        raise Failure("setting signal_layers not found as a range of metal layers")
    top = int(found[2])
    width, height = die
    shares = []
    holes = []
    for index in range(1, top + 1):
        layer = f"M{index}"
        obstructions = macro["obstructions"].get(layer, [])
        if not obstructions:
            holes.append(f"{layer} has no obstruction")
            shares.append(0)
            continue
        pins = [(x0 - PIN_CLEARANCE, y0 - PIN_CLEARANCE, x1 + PIN_CLEARANCE, y1 + PIN_CLEARANCE)
                for pin in signal.values() for shape_layer, x0, y0, x1, y1 in pin["shapes"] if shape_layer == layer]
        shares.append(1 - surface(open_area(obstructions, width, height)) / (width * height))
        open_parts = open_area(obstructions + pins, width, height)
        if open_parts:
            x0, y0, x1, y1 = open_parts[0]
            holes.append(f"{layer} open over {surface(open_parts):.4f} um2 away from the pins,"
                         f" first at {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
    above = [f"M{index} {'blocked' if macro['obstructions'].get(f'M{index}') else 'open'}"
             for index in range(top + 1, metal(plan["supply_layer"]) + 1)]
    report.check(not holes, f"LEF blocks M1 to M{top} over the die but at the signal pins (obstructions on"
                 f" {100 * min(shares, default=0):.1f} % of each at least; {', '.join(above) or 'no layer above'})",
                 holes)


def check_straps(macro, plan, die, straps, report):
    layer = plan["supply_layer"]
    width, height = die
    wrong = []
    spans = []
    counts = []
    for name in SUPPLIES:
        pin = macro["pins"].get(name, {"shapes": []})
        shapes = sorted(tuple(shape[1:]) for shape in pin["shapes"] if shape[0] == layer)
        unmatched = sorted(straps[name])
        counts.append(f"{len(shapes)} {name}")
        if len(shapes) != len(unmatched):
            wrong.append(f"{name} has {len(shapes)} pins on {layer} for {len(unmatched)} straps")
        for shape in shapes:
            x0, y0, x1, y1 = shape
            where = " ".join(f"{value:.3f}" for value in shape)
            span = max((x1 - x0) / width, (y1 - y0) / height)
            spans.append(span)
            if x1 - x0 <= TOLERANCE or y1 - y0 <= TOLERANCE:
                wrong.append(f"{name} pin {where} is empty")
            elif min(x0, y0) < -TOLERANCE or x1 > width + TOLERANCE or y1 > height + TOLERANCE or span < STRAP_SPAN:
                wrong.append(f"{name} pin {where} does not run across the die")
            strap = next((strap for strap in unmatched
                          if all(abs(a - b) <= STRAP_TOLERANCE for a, b in zip(shape, strap))), None)
            if strap is None:
                wrong.append(f"{name} pin {where} is not a strap")
            else:
                unmatched.remove(strap)
        wrong += [f"{name} strap {' '.join(f'{value:.3f}' for value in strap)} has no pin" for strap in unmatched]
    report.check(not wrong, f"LEF supply pins are the {' and '.join(counts)} straps on {layer} of the routed DEF,"
                 f" across {100 * min(spans, default=0):.1f} % of the die at least", wrong)


# LIBERTY
TOKENS = re.compile(r'\s*(?:/\*.*?\*/|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        found = TOKENS.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                raise Failure(f"unparsed Liberty text near {text[position:position + 40]!r}")
            break
        position = found.end()
        if found[1] is not None:
            tokens.append(("string", found[1][1:-1]))
        elif found[2] is not None:
            tokens.append(("mark", found[2]))
        elif found[3] is not None:
            tokens.append(("word", found[3]))
    return tokens


def parse_liberty(path):
    tokens = tokenize(need(path).read_text())
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if (kind, value) == ("mark", "}"):
            if len(stack) == 1:
                raise Failure(f"unbalanced brace in {path}")
            stack.pop()
            index += 1
            continue
        if kind == "mark":
            raise Failure(f"unparsed Liberty token {value!r} in {path}")
        following = tokens[index + 1][1] if index + 1 < len(tokens) else None
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] != ("mark", ";"):
                end += 1
            stack[-1].attributes[value] = " ".join(word for _, word in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = index + 2
            arguments = []
            while end < len(tokens) and tokens[end] != ("mark", ")"):
                if tokens[end] != ("mark", ","):
                    arguments.append(tokens[end][1])
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == ("mark", "{"):
                group = Group(value, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            else:
                stack[-1].complex.setdefault(value, []).append(arguments)
                if end < len(tokens) and tokens[end] == ("mark", ";"):
                    end += 1
            index = end
        else:
            raise Failure(f"unparsed Liberty statement at {value!r} in {path}")
    if len(stack) != 1:
        raise Failure(f"{path} ends inside a group")
    return root


def has_table(timing, tables):
    for group in timing.groups:
        if group.kind in tables:
            for arguments in group.complex.get("values", []):
                if any(re.search(r"-?\d", argument) for argument in arguments):
                    return True
    return False


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.arguments[0]] = pin
            pin.attributes.setdefault("direction", bus.attributes.get("direction", ""))
    return pins


def exempt_ports(configuration):
    """Unread inputs and constant outputs that the sign-off configuration allows."""
    allowed = tomllib.loads(need(configuration).read_text()).get("allow", [])
    return {name for entry in allowed if entry.get("what") in ("unread_input", "constant_output")
            for name in entry.get("names", [])}


def check_liberty(level, path, ports, clocks, asynchronous, exempt, report, timed=None):
    root = parse_liberty(path)
    libraries = root.children("library")
    cells = [cell for library in libraries for cell in library.children("cell")]
    report.check(len(cells) == 1 and cells[0].arguments == [level], f"{path.name} holds one cell {level}",
                 [cell.arguments[0] for cell in cells])
    if not cells:
        return
    pins = liberty_pins(cells[0])
    report.check(set(pins) == set(ports), f"{path.name} has the {len(ports)} RTL port bits as pins",
                 [f"missing {name}" for name in sorted(set(ports) - set(pins))]
                 + [f"extra {name}" for name in sorted(set(pins) - set(ports))])
    wrong_direction = [name for name, pin in pins.items()
                       if name in ports and pin.attributes.get("direction") != ports[name]]
    report.check(not wrong_direction, f"{path.name} pin directions are the RTL's", wrong_direction)
    not_clocks = [name for name in clocks if pins.get(name) is None or pins[name].attributes.get("clock") != "true"]
    report.check(not not_clocks, f"{path.name} marks the clock pins {', '.join(clocks)}", not_clocks)
    unarced = []
    static = PLANS[level]["static"]
    inputs = {name for name, direction in ports.items() if direction == "input"}
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None or name in clocks or name in static or name in exempt:
            continue
        if timed is not None and not timed.match(name):
            continue
        kinds = set()
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if not has_table(timing, ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")):
                continue
            if related in clocks or (kind == "combinational" and related in inputs):
                kinds.add(kind)
        # An asynchronous reset has its recovery and removal against the clocks it clears.
        if direction == "input" and name in asynchronous:
            good = {"recovery_rising", "removal_rising"} <= kinds
        elif direction == "input":
            good = {"setup_rising", "hold_rising"} <= kinds
        else:
            good = bool(kinds & {"rising_edge", "falling_edge", "combinational"})
        if not good:
            unarced.append(f"{name} ({', '.join(sorted(kind for kind in kinds if kind)) or 'none'})")
    what = "every data port" if timed is None else f"every port that matches {timed.pattern}"
    report.check(not unarced, f"{path.name} has arcs with tables on {what}"
                 f" ({len(exempt)} unread or constant, {', '.join(static) or 'none'} static)", unarced)


# NETLISTS
def netlist_ports(text, top):
    found = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not found:
        raise Failure(f"no module {top}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", found[2], re.M):
        scalar = declaration[2] is None
        msb, lsb = (0, 0) if scalar else (int(declaration[2]), int(declaration[3]))
        ports.update(bits(declaration[1], declaration[4], msb, lsb, scalar))
    return ports, found[2]


def check_netlist(level, path, ports, physical, report):
    found, body = netlist_ports(need(path).read_text(), level)
    if physical:
        supplies = [name for name in SUPPLIES if found.pop(name, None) == "inout"]
        report.check(len(supplies) == len(SUPPLIES), f"{path.name} has the supply ports", supplies)
    report.check(found == ports, f"{path.name} ports are the RTL's ({len(found)} bits)",
                 [f"differs at {name}" for name in sorted(set(found) ^ set(ports))]
                 + [f"{name} is {found[name]}" for name in sorted(set(found) & set(ports)) if found[name] != ports[name]])
    masters = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+\S+\s*\(", body, re.M)
    cells = sum(1 for master in masters if PHYSICAL_CELLS.match(master))
    if physical:
        report.check(cells > 0, f"{path.name} holds the fill, tap and decap cells ({cells})")
    else:
        report.check(cells == 0, f"{path.name} holds no fill, tap or decap cell ({cells})")


# NETLIST CONNECTIONS
VERILOG_TOKENS = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w?]+|\d+)|(\S))")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Nets:
    """Net bits of a flat netlist with their connections, a port counting as one, and the
    names that an assign joins into one net."""

    def __init__(self):
        self.connections = {}
        self.joined = {}

    def add(self, name, connections=0):
        self.connections[name] = self.connections.get(name, 0) + connections

    def root(self, name):
        while self.joined.get(name, name) != name:
            name = self.joined[name]
        return name

    def groups(self):
        groups = {}
        for name in self.connections:
            groups.setdefault(self.root(name), []).append(name)
        return list(groups.values())


def verilog_tokens(text):
    tokens = []
    for found in VERILOG_TOKENS.finditer(text):
        if found[1] is not None:
            tokens.append(("name", found[1]))
        elif found[2] is not None:
            tokens.append(("name", found[2]))
        elif found[3] is not None:
            tokens.append(("number", found[3]))
        else:
            tokens.append(("mark", found[4]))
    return tokens


def expression_bits(tokens, ranges, statement):
    """Net bits of a port connection or assign side, with None for each constant."""
    bits_found = []
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "name":
            if index + 2 < len(tokens) and tokens[index + 1] == ("mark", "["):
                close = tokens.index(("mark", "]"), index)
                inside = [word for _, word in tokens[index + 2:close]]
                if len(inside) == 1:
                    bits_found.append(f"{value}[{int(inside[0])}]")
                elif len(inside) == 3 and inside[1] == ":":
                    bits_found += list(bits("", value, int(inside[0]), int(inside[2]), False))
                else:
                    raise Failure(f"unparsed bit select in {statement}")
                index = close + 1
                continue
            if value in ranges:
                bits_found += list(bits("", value, *ranges[value], False))
            else:
                bits_found.append(value)
        elif kind == "number":
            bits_found.append(None)
        elif value not in "{},":
            raise Failure(f"unparsed connection in {statement}")
        index += 1
    return bits_found


def netlist_nets(text, top):
    found = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not found:
        raise Failure(f"no module {top}")
    nets = Nets()
    ranges = {}
    statement = []
    for token in verilog_tokens(found[2]):
        if token != ("mark", ";"):
            statement.append(token)
            continue
        words = [value for _, value in statement]
        shown = " ".join(words)[:80]
        if words[0] in DECLARATIONS:
            names = words[1:]
            width = None
            if names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names[::2]:
                if width:
                    ranges[name] = width
                declared = bits("", name, *width, False) if width else [name]
                for bit in declared:
                    nets.add(bit, 1 if words[0] in ("input", "output", "inout") else 0)
        elif words[0] == "assign":
            equals = words.index("=")
            left = expression_bits(statement[1:equals], ranges, shown)
            right = expression_bits(statement[equals + 1:], ranges, shown)
            if len(left) != len(right):
                raise Failure(f"assign of unequal widths: {shown}")
            for target, source in zip(left, right):
                nets.add(target)
                if source is not None:
                    nets.add(source)
                    nets.joined[nets.root(target)] = nets.root(source)
        elif len(words) > 3 and words[2] == "(" and words[-1] == ")":
            index = 3
            while index < len(statement) - 1:
                if statement[index] != ("mark", ".") or statement[index + 2] != ("mark", "("):
                    raise Failure(f"unparsed instance: {shown}")
                depth = 0
                close = index + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(statement[close][1], 0) if statement[close][0] == "mark" else 0
                    if depth == 0:
                        break
                    close += 1
                for bit in expression_bits(statement[index + 3:close], ranges, shown):
                    if bit is not None:
                        nets.add(bit, 1)
                index = close + 1
                if statement[index] == ("mark", ","):
                    index += 1
        else:
            raise Failure(f"unparsed netlist statement: {shown}")
        statement = []
    if statement:
        raise Failure(f"netlist of {top} ends inside a statement")
    return nets


# OTHER VIEWS
def spef_nets(path):
    """Names of the nets that the SPEF gives wiring for, through its name map and unescaped."""
    with open(need(path), "rb") as channel, mmap.mmap(channel.fileno(), 0, access=mmap.ACCESS_READ) as data:
        head = data[:4096].decode(errors="replace")
        start = data.find(b"\n*NAME_MAP")
        names = {}
        if start >= 0:
            start = data.find(b"\n", start + 1) + 1
            section = re.compile(rb"^\*(?!\d)", re.M).search(data, start)
            end = len(data) if section is None else section.start()
            for line in data[start:end].decode(errors="replace").splitlines():
                entry = re.fullmatch(r"\*(\d+)\s+(\S+)\s*", line)
                if entry:
                    names[entry[1]] = entry[2]
                elif line.strip():
                    raise Failure(f"unparsed name map line in {path}: {line!r}")
        listed = [found[1].decode(errors="replace") for found in re.finditer(rb"^\*[DR]_NET\s+(\S+)", data, re.M)]
    nets = []
    for name in listed:
        if name.startswith("*"):
            if name[1:] not in names:
                raise Failure(f"{name} is not in the name map of {path}")
            name = names[name[1:]]
        nets.append(re.sub(r"\\(.)", r"\1", name))
    return head, nets


def check_spef(level, path, netlist, report):
    head, listed = spef_nets(path)
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
    report.check(bool(design) and design[1] == level and bool(listed),
                 f"{path.name} is the extracted wiring of {level}")
    names = set(listed)
    unknown = sorted(names - set(netlist.connections))
    twice = sorted(name for name, count in Counter(listed).items() if count > 1)
    # A net of one connection, such as an unloaded output, has no wiring and may go without.
    missing = []
    required = 0
    single = 0
    for group in netlist.groups():
        listed_here = any(name in names for name in group)
        if sum(netlist.connections[name] for name in group) >= 2:
            required += 1
            if not listed_here:
                missing.append(min(group))
        elif not listed_here:
            single += 1
    report.check(not unknown and not twice and not missing,
                 f"{path.name} names {len(names)} nets, all of the netlist, and each of its {required} nets of"
                 f" two connections or more ({single} of one connection without)",
                 [f"{name} is not in the netlist" for name in unknown] + [f"{name} twice" for name in twice]
                 + [f"no net {name}" for name in sorted(missing)])


def check_sdc(level, path, clocks, report):
    text = need(path).read_text()
    missing = [clock for clock in clocks if not re.search(rf"^create_clock .*\[get_ports \{{?{clock}\}}?\]", text, re.M)]
    report.check(re.search(rf"^current_design {level}$", text, re.M) is not None and not missing,
                 f"{path.name} is for {level} and defines every clock", [f"no clock on {clock}" for clock in missing])


def check_gds(level, path, report):
    with open(need(path), "rb") as channel, mmap.mmap(channel.fileno(), 0, access=mmap.ACCESS_READ) as data:
        header = data[:4] == b"\x00\x06\x00\x02"
        name = level.encode()
        if len(name) % 2:
            name += b"\x00"
        record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
        report.check(header and data.find(record) >= 0, f"{path.name} is a GDS stream with the cell {level}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PLANS))
    parser.add_argument("--views", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--shift-models", action="store_true", help="check the shift mode's timing models too")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--allow", required=True, help="the level's sign-off configuration")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--ports", help="a port list as Yosys prints it, in place of the RTL")
    arguments = parser.parse_args()
    level = arguments.level
    views = Path(arguments.views)
    report = Report()
    try:
        design = json.loads(need(Path(arguments.design)).read_text())
        clocks = [clock["port"] for clock in design["clocks"]]
        resets = [design["reset"]] + design.get("more_resets", [])
        asynchronous = {reset["port"] for reset in resets if not reset.get("sync")}
        exempt = exempt_ports(Path(arguments.allow))
        if arguments.ports:
            ports = read_port_list(need(Path(arguments.ports)).read_text(), level)
        else:
            ports = rtl_ports(design, arguments.lib, level)
        print(f"RTL of {level}: {len(ports)} port bits, clocks {', '.join(clocks)}")
        die = read_die(Path(arguments.def_file))
        straps = read_straps(Path(arguments.def_file), PLANS[level]["supply_layer"], die)
        check_lef(level, views / f"{level}.lef", ports, die, read_setup(Path(arguments.setup)), straps, report)
        netlist = netlist_nets(need(views / f"{level}.v").read_text(), level)
        for corner in arguments.corners.split():
            check_liberty(level, views / f"{level}_{corner}.lib", ports, clocks, asynchronous, exempt, report)
            check_spef(level, views / f"{level}_{corner}.spef", netlist, report)
            # The shift mode's model times the scan ports alone, the others being held.
            if arguments.shift_models:
                check_liberty(level, views / f"{level}_shift_{corner}.lib", ports, clocks, set(), exempt, report,
                              re.compile(r"^scan_(in|out)\["))
        check_netlist(level, views / f"{level}.v", ports, False, report)
        check_netlist(level, views / f"{level}_physical.v", ports, True, report)
        for mode in arguments.modes.split():
            check_sdc(level, views / f"{level}_{mode}.sdc", clocks, report)
        check_gds(level, views / f"{level}.gds", report)
    except (Failure, OSError, KeyError, IndexError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  the check could not run: {error}")
        return 1
    print(f"{level} views: {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
