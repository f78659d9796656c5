#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# TARGETS
TARGETS = {
    "gemm_tile": {
        "utilization": 0.70,
        "utilization_band": 0.04,
        "slvt_share": 0.35,
        "top_signal_layer": "M6",
        "pin_edges": {r".*": "north"},
        "clock_pin": ("clk", "north_middle"),
        "scan_chains": {"clk": ["scan_in[0]:scan_out[0]", "scan_in[1]:scan_out[1]"]},
    },
    "gemm_unit": {
        "utilization": 0.62,
        "utilization_band": 0.04,
        "slvt_share": 0.35,
        "top_signal_layer": "M7",
        "pin_edges": {r"^(act_in|wgt_in)_": "south", r"^res_out_": "north", r"^clk$": "north",
                      r".*": "west"},
        "clock_pin": ("clk", "northeast"),
        "scan_chains": {"clk": [f"u_tile{tile}/scan_out[1]:scan_out[{tile}]" for tile in range(8)] + ["scan_in[8]:scan_out[8]"],
                        "pclk": ["scan_in[9]:scan_out[9]"]},
        "tile_channel_max": 12.0,
        "macro_halo": 1.0,
    },
}
SKIPPED_CLASSES = {"CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST", "CORE SPACER"}


class Failure(Exception):
    pass


# LEF
def read_lef(path, masters):
    master = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            master["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin["shapes"].append(tuple(float(word) for word in words[1:5]))
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] in master["pins"]:
                pin = None
            elif words[1] == master["name"]:
                master = None


# DEF
def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / scale for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match[2]), int(match[3]), int(match[5]), int(match[7])
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section[1] if section else "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            design["components"][match[1]] = {"master": match[2], "x": int(match[4]) / scale, "y": int(match[5]) / scale,
                                              "orient": match[6]}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            design["components"][name[1]] = {"master": name[2], "x": None, "y": None, "orient": None}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section[1] if section else "").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][name[1]] = {"net": name[2], "layer": layer[1] if layer else None,
                                   "use": use[1] if use else "SIGNAL",
                                   "x": int(place[1]) / scale if place else None, "y": int(place[2]) / scale if place else None}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section[1] if section else "").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", entry))
        design["nets"][name[1]] = {"pins": pins, "layers": layers}
    return design


def unescape(name):
    return name.replace("\\", "")


# CHECKS
class Report:
    def __init__(self, pending=None):
        self.failures = []
        self.pending = pending or {}

    def check(self, condition, what, key=None):
        if not condition and key in self.pending:
            print(f"OPEN  {what} [{key}: {self.pending[key]}]")
            return
        print(("pass  " if condition else "FAIL  ") + what)
        if not condition:
            self.failures.append(what)


def read_pending(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields:
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def pin_edge(pin, die):
    x, y = pin["x"], pin["y"]
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def check_utilization(design, masters, targets, report, level):
    cell_area = 0.0
    blocked = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Failure(f"master {component['master']} of {name} is in no LEF")
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            blocked.append(name)
        elif master["class"] not in SKIPPED_CLASSES:
            cell_area += width * height
    free_area = sum(end - x for x, _, end in design["rows"]) * row_height(design, masters)
    utilization = cell_area / free_area if free_area else float("inf")
    flavours = defaultdict(int)
    for component in design["components"].values():
        found = re.search(r"_ASAP7_75t_(R|L|SL)$", component["master"])
        if found and masters[component["master"]]["class"] not in SKIPPED_CLASSES:
            flavours[found[1]] += 1
    share = flavours["SL"] / max(1, sum(flavours.values()))
    report.check(share <= targets["slvt_share"], f"SLVT share {share:.3f} of {sum(flavours.values())} cells, at most {targets['slvt_share']}")
    target, band = targets["utilization"], targets["utilization_band"]
    low, high = target - band, target + band
    report.check(low <= utilization <= high,
                 f"utilization {utilization:.3f} (cells {cell_area:.0f} um2 over rows {free_area:.0f} um2) within "
                 f"{band:.2f} of the {target:.2f} target ({low:.2f} to {high:.2f})", key=f"utilization_{level}")


def row_height(design, masters):
    rows = sorted({y for _, y, _ in design["rows"]})
    steps = [b - a for a, b in zip(rows, rows[1:]) if b - a > 0]
    return min(steps) if steps else 0.27


def check_pins(design, targets, report):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(bool(signal), f"{len(signal)} signal pins are placed")
    wrong = []
    for name, pin in signal.items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        wanted = next(edge for pattern, edge in targets["pin_edges"].items() if re.search(pattern, unescape(name)))
        if pin_edge(pin, die) != wanted:
            wrong.append(f"{name} on {pin_edge(pin, die)}, not {wanted}")
    report.check(not wrong, "pins lie on their edges" + (": " + ", ".join(wrong[:5]) if wrong else ""))
    clock, place = targets["clock_pin"]
    pin = signal.get(clock)
    if pin is None or pin["x"] is None:
        report.check(False, f"clock pin {clock} is placed")
        return
    width = die[2] - die[0]
    if place == "north_middle":
        good = pin_edge(pin, die) == "north" and abs(pin["x"] - (die[0] + width / 2)) <= 0.05 * width
    else:
        good = pin_edge(pin, die) in ("north", "east") and pin["x"] >= die[2] - 0.1 * width and pin["y"] >= die[3] - 0.1 * (die[3] - die[1])
    report.check(good, f"clock pin {clock} at the {place} ({pin['x']:.2f}, {pin['y']:.2f})")


def check_layers(design, targets, setup, report):
    top = LAYERS.index(targets["top_signal_layer"])
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and LAYERS.index(pin["layer"]) > top]
    report.check(not high_pins, f"signal pins on {targets['top_signal_layer']} or below" + (f": {high_pins[:3]}" if high_pins else ""))
    high_wires = [name for name, net in design["nets"].items() if any(LAYERS.index(layer) > top for layer in net["layers"])]
    report.check(not high_wires, f"signal wires on {targets['top_signal_layer']} or below" + (f": {high_wires[:3]}" if high_wires else ""))
    settings = setup.read_text()
    for variable in ("signal_layers", "clock_layers"):
        found = re.search(rf"^set {variable}\s+(M\d)-(M\d)\s*$", settings, re.M)
        report.check(bool(found) and LAYERS.index(found[2]) <= top,
                     f"flow setting {variable} ends at {targets['top_signal_layer']} or below ({found[0].split()[-1] if found else 'missing'})")


def check_macros(design, masters, targets, report):
    placed = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    if "tile_channel_max" not in targets:
        report.check(not placed, "no macros in the tile")
        return
    die = design["die"]
    middle_y = (die[1] + die[3]) / 2
    tiles = {name: component for name, component in placed.items() if component["master"] == "gemm_tile"}
    srams = {name: component for name, component in placed.items() if component["master"].startswith("fakeram")}
    report.check(len(tiles) == 8 and len(srams) == 20, f"{len(tiles)} tiles and {len(srams)} SRAM macros are placed")

    def box(component):
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    # Tile rows face the spine, operand pins face the middle
    wrong = []
    middle_x = (die[0] + die[2]) / 2
    for name, component in tiles.items():
        north = component["y"] > middle_y
        west = box(component)[2] <= middle_x
        wanted = {(True, True): "S", (True, False): "FS", (False, True): "FN", (False, False): "N"}[(north, west)]
        if component["orient"] != wanted:
            wrong.append(f"{name} {component['orient']}")
    report.check(not wrong, "tiles turn their pin edge to the spine and their operand pins to the middle (S, FS north; FN, N south)"
                 + (f": {wrong}" if wrong else ""))

    # Tile channels
    rows = defaultdict(list)
    for component in tiles.values():
        rows[component["y"] > middle_y].append(box(component))
    gaps = []
    for boxes in rows.values():
        boxes.sort()
        gaps += [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    report.check(bool(gaps) and max(gaps) <= targets["tile_channel_max"] and min(gaps) >= 0,
                 f"tile channels {min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um, at most {targets['tile_channel_max']}")

    # SRAM pin edges face a channel shared with a partner
    lonely = []
    boxes = {name: box(component) for name, component in srams.items()}
    for name, component in srams.items():
        if component["master"] != "fakeram_256x128":
            continue
        x0, y0, x1, y1 = boxes[name]
        pins_east = component["orient"] in ("FN", "S")
        partner = False
        for other, (u0, v0, u1, v1) in boxes.items():
            if other == name or srams[other]["master"] != "fakeram_256x128" or v1 <= y0 or v0 >= y1:
                continue
            other_east = srams[other]["orient"] in ("FN", "S")
            if pins_east and not other_east and 0 < u0 - x1 <= 12:
                partner = True
            if not pins_east and other_east and 0 < x0 - u1 <= 12:
                partner = True
        if not partner:
            lonely.append(unescape(name))
    report.check(not lonely, "every SRAM pin edge faces its partner's across a channel" + (f": {lonely[:4]}" if lonely else ""))

    # Halos
    halo = targets["macro_halo"]
    intruders = []
    grown = [(x0 - halo + 1e-3, y0 - halo + 1e-3, x1 + halo - 1e-3, y1 + halo - 1e-3) for x0, y0, x1, y1 in map(box, placed.values())]
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + master["size"][0], y0 + master["size"][1]
        if any(x0 < g2 and x1 > g0 and y0 < g3 and y1 > g1 for g0, g1, g2, g3 in grown):
            intruders.append(unescape(name))
    report.check(not intruders, f"no cell within {halo} um of a macro" + (f": {intruders[:4]}" if intruders else ""))


def check_scan(design, masters, targets, report):
    components = design["components"]
    by_pin = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            by_pin[(instance, pin)] = net_name
    ports = {name: pin["net"] for name, pin in design["pins"].items()}
    loads = defaultdict(list)
    drivers = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            master = masters[components[instance]["master"]]
            direction = master["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers[net_name] = (instance, pin)
            else:
                loads[net_name].append((instance, pin))

    def clock_port(net_name, depth=0):
        for name, pin in design["pins"].items():
            if pin["net"] == net_name and name in targets["scan_chains"]:
                return name
        driver = drivers.get(net_name)
        if driver is None or depth > 64:
            return None
        instance = driver[0]
        for pin in ("CLK", "A"):
            upstream = by_pin.get((instance, pin))
            if upstream and re.match(r"(ICG|BUF|INV|CKINV|HB)", components[instance]["master"]):
                return clock_port(upstream, depth + 1)
        return None

    def scan_loads(net):
        """The SI pins and nets that a net reaches, through buffers and inverters that repair put in."""
        found, reached, queue = [], {net}, [net]
        while queue:
            current = queue.pop()
            for instance, pin in loads.get(current, []):
                master = components[instance]["master"]
                if pin == "SI":
                    found.append(instance)
                elif re.match(r"(BUF|HB|INV)", master):
                    output = next((net for net, (driver, _) in ((n, drivers[n]) for n in outputs[instance]) if driver == instance), None)
                    if output and output not in reached:
                        reached.add(output)
                        queue.append(output)
        return found, reached

    outputs = defaultdict(list)
    for net_name, (instance, _) in drivers.items():
        outputs[instance].append(net_name)

    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    chained = set()
    for clock, chains in targets["scan_chains"].items():
        for chain in chains:
            scan_in, scan_out = chain.split(":")
            # A chain that starts at a macro pin starts at the net that the pin drives.
            net = by_pin.get(tuple(scan_in.split("/"))) if "/" in scan_in else ports.get(scan_in)
            end = ports.get(scan_out)
            count = 0
            domains = set()
            seen = set()
            while net is not None and net != end:
                following, reached = scan_loads(net)
                if end in reached:
                    net = end
                    break
                if len(following) != 1 or following[0] in seen:
                    break
                instance = following[0]
                seen.add(instance)
                count += 1
                domains.add(clock_port(by_pin.get((instance, "CLK"))))
                net = by_pin.get((instance, "QN"))
            whole = net is not None and net == end and count > 0
            report.check(whole, f"chain {scan_in} to {scan_out} is whole: {count} flops")
            report.check(domains == {clock}, f"chain {scan_in} flops are all clocked from {clock}: {sorted(map(str, domains))}")
            chained |= seen
    loose = sorted(flops - chained)
    report.check(not loose, f"every scan flop is on a chain ({len(chained)} of {len(flops)})" + (f": {loose[:3]}" if loose else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", help="rows of this file turn a listed miss into OPEN")
    arguments = parser.parse_args()
    targets = TARGETS[arguments.level]
    try:
        report = Report(read_pending(arguments.pending) if arguments.pending else None)
    except OSError as error:
        print(f"FAIL  the check could not run: {error!r}")
        return 1
    try:
        masters = {}
        for lef in arguments.lef:
            read_lef(os.path.expandvars(lef), masters)
        design = read_def(arguments.def_file)
        report.check(bool(design["components"]), f"{len(design['components'])} components in {arguments.def_file}")
        check_utilization(design, masters, targets, report, arguments.level)
        check_pins(design, targets, report)
        check_layers(design, targets, Path(arguments.setup), report)
        check_macros(design, masters, targets, report)
        check_scan(design, masters, targets, report)
    except (Failure, OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL  the check could not run: {error!r}")
        return 1
    print(f"{arguments.level}: {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
