#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_views import Failure, liberty_pins, need, parse_liberty

CORNERS = {"SS": "slow", "FF": "fast"}
# Pessimism is the Liberty's figure less sign-off's, signed so that a positive figure is on
# the safe side. The Liberty writes two decimals, hence the small allowance below zero.
BAND = (-0.01, 10.0)
LATE = {"setup", "hold", "clock to output latest", "input to output latest"}
SCAN_PORT = re.compile(r"^scan_(in|out)\[\d+\]$")


# LIBERTY TABLES
def axis(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def templates(library):
    found = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
        indices = [axis(template.complex[f"index_{index}"][0][0]) if f"index_{index}" in template.complex else []
                   for index in (1, 2)]
        found[template.arguments[0]] = (variables, indices)
    return found


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(points, at), 1), len(points) - 1)
    low, high = points[upper - 1], points[upper]
    weight = (at - low) / (high - low) if high != low else 0.0
    return values[upper - 1] + weight * (values[upper] - values[upper - 1])


def lookup(table, shapes, point):
    rows = [axis(row) for row in table.complex["values"][0]]
    if table.arguments[0] == "scalar":
        return rows[0][0]
    variables, indices = shapes[table.arguments[0]]
    indices = [axis(table.complex[f"index_{index}"][0][0]) if f"index_{index}" in table.complex else indices[index - 1]
               for index in (1, 2)]
    first = point[variables[0]]
    if variables[1] is None:
        return interpolate(indices[0], rows[0], first)
    second = point[variables[1]]
    return interpolate(indices[0], [interpolate(indices[1], row, second) for row in rows], first)


# A check table reads the slew of its own data edge, a delay table that of the input edge
# which its arc's sense gives for the output edge (both edges where the arc is not unate).
def data_edges(table, sense):
    if table in ("rise_constraint", "fall_constraint"):
        return (table.split("_")[0],)
    rising = table == "cell_rise"
    if sense == "positive_unate":
        return ("rise",) if rising else ("fall",)
    if sense == "negative_unate":
        return ("fall",) if rising else ("rise",)
    return ("rise", "fall")


KINDS = {"setup_rising": "setup", "hold_rising": "hold", "recovery_rising": "recovery", "removal_rising": "removal",
         "rising_edge": "clock to output", "combinational": "input to output"}


class Model:
    """The arcs of a timing model, each evaluated at the slews and load that a comparison gives."""

    def __init__(self, path):
        library = parse_liberty(need(path)).children("library")[0]
        self.path = path
        self.shapes = templates(library)
        self.arcs = defaultdict(list)
        self.capacitance = {}
        for name, pin in liberty_pins(library.children("cell")[0]).items():
            self.capacitance[name] = float(pin.attributes.get("capacitance", "0"))
            for timing in pin.children("timing"):
                kind = KINDS.get(timing.attributes.get("timing_type", "combinational"))
                if kind is None:
                    continue
                if kind in ("clock to output", "input to output"):
                    kind += " earliest" if "sdf_cond" in timing.attributes else " latest"
                related = timing.attributes.get("related_pin")
                sense = timing.attributes.get("timing_sense")
                tables = ("rise_constraint", "fall_constraint") if kind in ("setup", "hold", "recovery", "removal") \
                    else ("cell_rise", "cell_fall")
                self.arcs[(kind, name, related)] += [(table, sense) for table in timing.groups if table.kind in tables]

    def figure(self, kind, pin, related, clock_slew, data_slews, load):
        """The arc's worst figure; data_slews holds the slew of each data edge at the pin."""
        tables = self.arcs.get((kind, pin, related))
        if not tables:
            return None
        values = []
        for table, sense in tables:
            for edge in data_edges(table.kind, sense):
                point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slews[edge],
                         "input_net_transition": clock_slew if kind.startswith("clock") else data_slews[edge],
                         "total_output_net_capacitance": load + self.capacitance.get(pin, 0.0)}
                values.append(lookup(table, self.shapes, point))
        return min(values) if kind.endswith("earliest") else max(values)


# SIGN-OFF
def signoff_facts(folder):
    uncertainty, slacks = defaultdict(dict), {}
    for line in need(folder / "sta.tsv").read_text().splitlines():
        words = line.split("\t")
        if words[:2] == ["sdc", "set_clock_uncertainty"]:
            uncertainty[words[2].lstrip("-")][words[4]] = float(words[3]) * 1e3
        elif words[0] == "slack" and words[2] in ("setup", "hold", "output setup", "output hold"):
            end, start = (words[5], words[6])
            slacks[(words[1], end, start)] = float(words[4]) * 1e3
    if not uncertainty:
        raise Failure(f"no clock uncertainty in {folder}/sta.tsv")
    return uncertainty, slacks


# PORT PATHS OF THE VIEWS SESSION
NO_SLEWS = {"max": {"rise": 0.0, "fall": 0.0}, "min": {"rise": 0.0, "fall": 0.0}}


def session_paths(path):
    """Clock periods, each clock's early and late arrival and slew at its pin, the port paths and
    each input's slews by edge, in ps."""
    periods, pins, paths, slews = {}, {}, {}, {}
    for line in need(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "period" and len(words) == 3:
            periods[words[1]] = float(words[2])
        elif words[0] == "pin" and len(words) == 6:
            early, late, early_slew, late_slew = map(float, words[2:])
            pins[words[1]] = {"early": (early, early_slew), "late": (late, late_slew)}
        elif words[0] == "path" and len(words) == 11:
            paths[(words[1], words[3])] = {"direction": words[2], "slack": float(words[4]), "start": words[5],
                                           "launch": words[6], "start_arrival": float(words[7]), "end": words[8],
                                           "capture": words[9], "end_arrival": float(words[10])}
        elif words[0] == "slew" and len(words) == 6:
            values = list(map(float, words[2:]))
            slews[words[1]] = {"max": {"rise": values[0], "fall": values[1]},
                               "min": {"rise": values[2], "fall": values[3]}}
        else:
            raise Failure(f"unread line in {path}: {line!r}")
    missing = [clock for clock in periods if clock not in pins]
    if missing:
        raise Failure(f"no pin arrival of {', '.join(missing)} in {path}")
    return periods, pins, paths, slews


def port_loads(path):
    """The load that the constraints put on each output, in fF, as sign-off wrote them out."""
    loads = {}
    for line in need(path).read_text().splitlines():
        if match := re.match(r"set_load\s+-pin_load\s+([\d.]+)\s+\[get_ports \{([^}]+)\}\]", line):
            for port in match[2].split():
                loads[port] = float(match[1])
    return loads


def compare(level, mode, corner, model, session, signoff, select):
    """Rows (port, figure, clock, Liberty, sign-off, pessimism) and the cross-check of the session
    against sign-off's slacks."""
    periods, pins, paths, slews = session_paths(session)
    folder = signoff / "timing" / mode / corner
    uncertainty, slacks = signoff_facts(folder)
    loads = port_loads(folder / "effective.sdc")
    rows, checked, disagree = [], 0, []
    for (port, delay), path in sorted(paths.items()):
        if not select(port) or path["direction"] not in ("input", "output"):
            continue
        # A port path that sign-off keeps must have the session's slack.
        kind = ("setup" if delay == "max" else "hold") if path["direction"] == "input" else \
               ("output setup" if delay == "max" else "output hold")
        key = (delay, path["end"], path["start"])
        if key in slacks:
            checked += 1
            if abs(slacks[key] - path["slack"]) > 1.0:
                disagree.append(f"{port} {kind} {path['slack']:.1f} against {slacks[key]:.1f} ps")
        if path["direction"] == "input":
            clock = path["capture"]
            if clock not in periods or path["launch"] not in periods:
                continue
            if delay == "max":
                capture_arrival, capture_slew = pins[clock]["early"]
                figure = periods[clock] - uncertainty["setup"][clock] - path["slack"] - path["start_arrival"] \
                    + capture_arrival
                liberty = model.figure("setup", port, clock, capture_slew, slews[port]["max"], 0.0)
                rows.append((port, "setup", clock, liberty, figure, None if liberty is None else liberty - figure))
            else:
                capture_arrival, capture_slew = pins[clock]["late"]
                figure = -path["slack"] - uncertainty["hold"][clock] + path["start_arrival"] - capture_arrival
                liberty = model.figure("hold", port, clock, capture_slew, slews[port]["min"], 0.0)
                rows.append((port, "hold", clock, liberty, figure, None if liberty is None else liberty - figure))
            continue
        start = path["start"]
        through = start in slews
        if port not in loads:
            raise Failure(f"no load on {port} in {folder}/effective.sdc")
        load = loads[port]
        if through:
            name = f"input to output {'latest' if delay == 'max' else 'earliest'}"
            figure = path["end_arrival"] - path["start_arrival"]
            liberty = model.figure(name, port, start, 0.0, slews[start][delay], load)
            related = start
        else:
            clock = path["launch"]
            if clock not in periods:
                continue
            name = f"clock to output {'latest' if delay == 'max' else 'earliest'}"
            launch_arrival, clock_slew = pins[clock]["late" if delay == "max" else "early"]
            figure = path["end_arrival"] - launch_arrival
            liberty = model.figure(name, port, clock, clock_slew, NO_SLEWS[delay], load)
            related = clock
        pessimism = None if liberty is None else (liberty - figure if delay == "max" else figure - liberty)
        rows.append((port, name, related, liberty, figure, pessimism))
    if disagree:
        raise Failure(f"the session's port paths disagree with sign-off's slacks: {', '.join(disagree[:4])}")
    if not checked:
        raise Failure(f"no port path of the session is among sign-off's slacks in {folder}/sta.tsv")
    return rows, checked, pins, slews


def group_of(port):
    return port if port.startswith("scan_") else re.sub(r"\[\d+\]$", "", port)


def reset_rows(model, slews, pins):
    rows = []
    for (kind, pin, related), _ in sorted(model.arcs.items()):
        if kind not in ("recovery", "removal") or related not in pins:
            continue
        clock_slew = pins[related]["early" if kind == "recovery" else "late"][1]
        data_slews = slews.get(pin, NO_SLEWS)["max" if kind == "recovery" else "min"]
        rows.append((pin, kind, related, model.figure(kind, pin, related, clock_slew, data_slews, 0.0)))
    return rows


def liberty_alone(model, slews, pins, loads):
    """The model's own figures by port group, at the conditions of the comparison: worst setup and
    hold, latest and earliest clock to output."""
    table = defaultdict(lambda: defaultdict(list))
    for (kind, pin, related) in model.arcs:
        if related not in pins:
            continue
        data = slews.get(pin, NO_SLEWS)
        early_slew, late_slew = pins[related]["early"][1], pins[related]["late"][1]
        if kind == "setup":
            value = model.figure(kind, pin, related, early_slew, data["max"], 0.0)
        elif kind == "hold":
            value = model.figure(kind, pin, related, late_slew, data["min"], 0.0)
        elif kind == "clock to output latest":
            value = model.figure(kind, pin, related, late_slew, NO_SLEWS["max"], loads.get(pin, 0.0))
        elif kind == "clock to output earliest":
            value = model.figure(kind, pin, related, early_slew, NO_SLEWS["min"], loads.get(pin, 0.0))
        else:
            continue
        table[(group_of(pin), related)][kind].append(value)
    print("  the Liberty alone by group: worst setup and hold, latest and earliest clock to output, in ps")
    for (group, related), kinds in sorted(table.items()):
        cells = [f"{max(kinds[kind]):.1f}" if kinds[kind] else "-"
                 for kind in ("setup", "hold", "clock to output latest")]
        cells.append(f"{min(kinds['clock to output earliest']):.1f}" if kinds["clock to output earliest"] else "-")
        print(f"  {group:14} {related:5} {cells[0]:>8} {cells[1]:>8} {cells[2]:>8} {cells[3]:>8}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--views", required=True, help="folder of the level's timing models")
    parser.add_argument("--sessions", required=True, help="folder of the views sessions' port paths")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run")
    parser.add_argument("--raw", action="store_true", help="read the models as the timing tool wrote them")
    arguments = parser.parse_args()
    level, views, sessions = arguments.level, Path(arguments.views), Path(arguments.sessions)
    comparisons = [("func", corner, lambda port: True) for corner in CORNERS] + \
                  [("shift", corner, lambda port: SCAN_PORT.match(port) is not None) for corner in CORNERS]
    failed, compared = [], 0
    print(f"port_timing {level}: the timing models against sign-off ({arguments.signoff}), port by port; pessimism is"
          f" the Liberty's figure less sign-off's, positive on the safe side, and must lie in {BAND[0]:+g} to"
          f" {BAND[1]:+g} ps")
    for mode, corner, select in comparisons:
        name = f"{level}_{CORNERS[corner]}" if mode == "func" else f"{level}_{mode}_{CORNERS[corner]}"
        library = (sessions if arguments.raw else views) / f"{name}.lib"
        session = sessions / f"{level}_{mode}_{CORNERS[corner]}_ports.tsv"
        try:
            model = Model(library)
            rows, checked, pins, slews = compare(level, mode, corner, model, session, Path(arguments.signoff), select)
        except (Failure, OSError, KeyError, IndexError, ValueError) as error:
            print(f"FAIL  port_timing {mode} {corner} could not run: {error}")
            failed.append(f"{mode} {corner}")
            continue
        print()
        print(f"{mode} at {corner}: {library}, {len(rows)} port figures, {checked} port paths equal to sign-off's"
              f" slacks within 1 ps")
        for clock in sorted(pins):
            (early, early_slew), (late, late_slew) = pins[clock]["early"], pins[clock]["late"]
            print(f"  {clock} at its pin: early {early:.1f} ps at a slew of {early_slew:.1f} ps (setup capture,"
                  f" earliest launch), late {late:.1f} ps at {late_slew:.1f} ps (hold capture, latest launch)")
        groups = defaultdict(list)
        for port, figure, related, liberty, signed, pessimism in rows:
            groups[(group_of(port), figure, group_of(related))].append((liberty, signed, pessimism))
        print(f"  {'group':14} {'figure':24} {'from':10} {'ports':>5} {'Liberty':>8} {'sign-off':>8} {'pessimism':>16}")
        for (group, figure, related), items in sorted(groups.items()):
            missing = [item for item in items if item[2] is None]
            present = [item for item in items if item[2] is not None]
            spread = f"{min(item[2] for item in present):+.1f} to {max(item[2] for item in present):+.1f}" \
                if present else "-"
            worst = (max if figure in LATE else min)(item[0] for item in present) if present else None
            signed = (max if figure in LATE else min)(item[1] for item in items)
            outside = [item for item in present if not BAND[0] <= item[2] <= BAND[1]]
            verdict = "" if not outside and not missing else \
                f"  FAIL {len(outside)} outside, {len(missing)} without an arc"
            liberty = f"{worst:.1f}" if worst is not None else "-"
            print(f"  {group:14} {figure:24} {related:10} {len(items):>5} {liberty:>8} {signed:>8.1f} {spread:>16}{verdict}")
            if verdict:
                failed.append(f"{mode} {corner} {group} {figure}")
            compared += len(present)
        if mode == "func":
            liberty_alone(model, slews, pins, port_loads(Path(arguments.signoff) / "timing" / mode
                                                                            / corner / "effective.sdc"))
        resets = reset_rows(model, slews, pins)
        if resets:
            print("  resets in the Liberty, at sign-off's clock slews (no sign-off figure: the constraints bound"
                  " the reset wires by a maximum delay and time no removal)")
            for pin, kind, related, value in resets:
                print(f"  {pin:14} {kind:24} {related:10} {value:8.1f}")
    print()
    if failed:
        print(f"FAIL  port_timing {level}: {len(failed)} groups outside the band or unread: {', '.join(failed[:8])}")
        return 1
    print(f"PASS  port_timing {level}: {compared} port figures within {BAND[0]:+g} to {BAND[1]:+g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
