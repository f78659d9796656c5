#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_views import Failure, liberty_pins, need, parse_liberty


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
    at = min(max(at, points[0]), points[-1])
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


def liberty_figures(path, clock_slews, data_slew, load):
    """{(kind, port, related pin): ps} for setup, clock to output (late arcs) and input to output."""
    library = parse_liberty(path).children("library")[0]
    shapes = templates(library)
    figures = {}
    for name, pin in liberty_pins(library.children("cell")[0]).items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            clock_slew = clock_slews.get(related, clock_slews.get(name, data_slew))
            clocked = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
                       "input_net_transition": clock_slew, "total_output_net_capacitance": load}
            through = dict(clocked, input_net_transition=data_slew)
            early = "sdf_cond" in timing.attributes
            if kind == "setup_rising":
                key, tables, point = "setup", ("rise_constraint", "fall_constraint"), clocked
            elif kind == "hold_rising":
                key, tables, point = "hold", ("rise_constraint", "fall_constraint"), clocked
            elif kind == "rising_edge" and early:
                key, tables, point = "early clock to output", ("cell_rise", "cell_fall"), clocked
            elif kind == "rising_edge":
                key, tables, point = "clock to output", ("cell_rise", "cell_fall"), clocked
            elif kind == "combinational" and "sdf_cond" not in timing.attributes:
                key, tables, point = "input to output", ("cell_rise", "cell_fall"), through
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                key, tables, point = kind, ("cell_rise", "cell_fall"), clocked
            else:
                continue
            # A port may have one group for each unateness under the same key, so the groups are merged.
            values = [lookup(table, shapes, point) for table in timing.groups if table.kind in tables]
            values += [figures[(key, name, related)]] if (key, name, related) in figures else []
            if values:
                figures[(key, name, related)] = min(values) if key.startswith("early") else max(values)
    return figures


# SIGN-OFF PORT PATHS
EDGE = re.compile(r"^\s+[-\d.]+\s+([-\d.]+)\s+clock \S+ \((?:rise|fall) edge\)")
POINT = re.compile(r"([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\^\s+(\S+(?: \(in\))?)")


def rising_points(report):
    """(side, point, slew, arrival) of each rising point in the report's paths, launch or capture
    side, with the arrival counted from the clock edge of that side. An input port ends in " (in)"."""
    part, side, edge = "launch", None, 0.0
    for line in need(report).read_text().splitlines():
        if line.startswith("Startpoint:"):
            part, side = "launch", None
        elif "data arrival time" in line:
            part, side = "capture", None
        elif found := EDGE.match(line):
            side, edge = part, float(found[1])
        elif side and (found := POINT.search(line)):
            yield side, found[4], float(found[1]), float(found[3]) - edge


def corner_facts(folder):
    """The reference register of each clock with its arrival, and the derates, as sta.tsv gives them."""
    references, derates = {}, set()
    for line in need(folder / "sta.tsv").read_text().splitlines():
        words = line.split("\t")
        if words[0] == "reference":
            references[words[1]] = tuple(words[2:4])
        elif words[:2] == ["sdc", "set_timing_derate"]:
            derates.add(line)
    return references, derates


def late_references(folder, references):
    """The late clock arrival at each reference register, from the launch side of a path through it.
    The report keeps the five worst paths of each group, which need not hold a port path of every
    clock. A clock without one takes the arrival from another mode at the same corner, if that
    mode has the same reference register at the same arrival and the same derates."""
    late = {}
    for side, point, _, arrival in rising_points(folder / "setup.rpt"):
        for clock, pin in references.items():
            if side == "launch" and point == pin:
                late[clock] = arrival
    borrowed = {}
    own, derates = corner_facts(folder)
    for other in sorted(folder.parent.parent.glob(f"*/{folder.name}")):
        missing = [clock for clock in references if clock not in late]
        if not missing or other == folder or not (other / "setup.rpt").is_file():
            continue
        facts, other_derates = corner_facts(other)
        same = [clock for clock in missing if facts.get(clock) == own.get(clock)] if other_derates == derates else []
        for side, point, _, arrival in rising_points(other / "setup.rpt"):
            for clock in same:
                if side == "launch" and point == references[clock]:
                    late[clock] = arrival
                    borrowed[clock] = other.parent.name
    missing = sorted(set(references) - set(late))
    if missing:
        raise Failure(f"no path through the reference register of {', '.join(missing)} in {folder}/setup.rpt"
                      " or in another mode at that corner with the same register and derates")
    return late, borrowed


def clock_pins(report, periods):
    """Slew and arrival of each clock at its own pin in the report's paths, launch (late) and
    capture (early) side."""
    found = {}
    for side, point, slew, arrival in rising_points(report):
        clock = point.removesuffix(" (in)")
        if clock != point and clock in periods:
            found.setdefault(clock, {})[side] = (slew, arrival)
    missing = [clock for clock in periods if set(found.get(clock, {})) != {"launch", "capture"}]
    if missing:
        raise Failure(f"no path with the clock pin of {', '.join(missing)} on both sides in {report}")
    return found


def signoff_figures(folder):
    """{port: (kind, related pin, ps, budget ps)} implied by the worst sign-off path of each port."""
    facts = folder / "sta.tsv"
    periods, uncertainty, references, budgets, directions = {}, {}, {}, {}, {}
    worst = {}
    for line in need(facts).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "clock":
            periods[words[1]] = float(words[2])
        elif words[0] == "reference":
            references[words[1]] = words[2]
        elif words[0] == "port":
            directions[words[1]] = words[2]
        elif words[:3] == ["sdc", "set_clock_uncertainty", "-setup"]:
            uncertainty[words[4]] = float(words[3])
        elif words[0] == "sdc" and words[1] in ("set_input_delay", "set_output_delay") and "-max" in words:
            clock = words[words.index("-clock") + 1].removeprefix("clocks:")
            budgets[words[-1].removeprefix("ports:")] = (clock, float(words[2]))
        elif words[:3] == ["slack", "max", "setup"] and words[6] in budgets:
            port, slack = words[6], float(words[4])
            if slack < worst.get(port, (float("inf"),))[0]:
                worst[port] = (slack, None)
        elif words[:3] == ["slack", "max", "output setup"]:
            port, slack = words[5], float(words[4])
            if slack < worst.get(port, (float("inf"),))[0]:
                worst[port] = (slack, words[6])
    if not budgets or not references:
        raise Failure(f"no port budgets or reference registers in {facts}")
    late, borrowed = late_references(folder, references)
    pins = clock_pins(folder / "setup.rpt", periods)
    for clock, pin in references.items():
        launch, capture = pins[clock]["launch"], pins[clock]["capture"]
        source = f" (from the {borrowed[clock]} mode)" if clock in borrowed else ""
        print(f"{clock}: reference register {pin}, late clock arrival {late[clock] * 1e3:.1f} ps{source};"
              f" at the clock pin {launch[1] * 1e3:.1f} ps late and {capture[1] * 1e3:.1f} ps early,"
              f" slew {launch[0] * 1e3:.1f} ps")
    figures = {}
    for port, (slack, start) in worst.items():
        clock, budget = budgets[port]
        required = periods[clock] - uncertainty[clock] + late[clock]
        launch, capture = pins[clock]["launch"][1], pins[clock]["capture"][1]
        if directions.get(port) == "input":
            figures[port] = ("setup", clock, (periods[clock] + capture - uncertainty[clock] - late[clock] - budget - slack)
                             * 1e3, budget * 1e3)
        elif start in budgets and directions.get(start) == "input":
            start_clock, start_budget = budgets[start]
            arrival = required - budget - slack
            figures[port] = ("input to output", start, (arrival - late[start_clock] - start_budget) * 1e3, budget * 1e3)
        else:
            figures[port] = ("clock to output", clock, (required - budget - slack - launch) * 1e3, budget * 1e3)
    slews = {clock: pins[clock]["launch"][0] * 1e3 for clock in pins}
    return figures, directions, slews


def group_of(port):
    if port.startswith("scan_"):
        return port
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder of the top")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--data-slew", type=float, default=20.0, help="ps at the input pins")
    parser.add_argument("--load", type=float, default=4.0, help="fF on every output")
    arguments = parser.parse_args()
    folder = Path(arguments.signoff) / "timing" / arguments.mode / arguments.corner
    try:
        signoff, directions, slews = signoff_figures(folder)
        library = liberty_figures(Path(arguments.lib), slews, arguments.data_slew, arguments.load)
    except (Failure, OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL  port_timing could not run: {error}")
        return 1
    print(f"port_timing: {arguments.lib} at the clock pins' slews of sign-off, {arguments.data_slew:g} ps data"
          f" slew and {arguments.load:g} fF load, against {folder}")
    print("setup at an input, clock to output or input to output at an output, in ps from the pins, the worst port"
          " of each group; sign-off figures from its worst path of each port, without the setup uncertainty;"
          " difference is the Liberty's less sign-off's, port by port")
    rows = defaultdict(lambda: {"ports": 0, "compared": 0, "liberty": [], "signoff": [], "differences": [],
                                "related": set(), "budget": "-"})
    for port in sorted(directions):
        if directions[port] not in ("input", "output"):
            continue
        if port in signoff:
            kind, related, figure, budget = signoff[port]
        else:
            kind = "setup" if directions[port] == "input" else "clock to output"
            related, figure, budget = None, None, None
        matches = [(key, value) for key, value in library.items() if key[0] == kind and key[1] == port
                   and (related is None or key[2] == related)]
        row = rows[(group_of(port), kind)]
        row["ports"] += 1
        if budget is not None:
            row["budget"] = f"{budget:.0f}"
        if related is not None:
            row["related"].add(group_of(related))
        if matches:
            row["liberty"].append(max(value for _, value in matches))
            if related is None:
                row["related"].add(matches[0][0][2])
        if figure is not None:
            row["signoff"].append(figure)
        if matches and figure is not None:
            row["compared"] += 1
            row["differences"].append(max(value for _, value in matches) - figure)
    print(f"{'group':14} {'figure':15} {'from':10} {'budget':>6} {'ports':>5} {'both':>5} {'Liberty':>8}"
          f" {'sign-off':>8} {'difference':>16}")
    compared = 0
    silent = []
    for (group, kind), row in rows.items():
        if not row["liberty"] and not row["signoff"]:
            silent.append(f"{group} ({row['ports']})")
            continue
        liberty = f"{max(row['liberty']):.1f}" if row["liberty"] else "-"
        signed = f"{max(row['signoff']):.1f}" if row["signoff"] else "-"
        spread = row["differences"]
        spread = f"{min(spread):+.1f} to {max(spread):+.1f}" if spread else "-"
        related = ",".join(sorted(row["related"])) or "-"
        print(f"{group:14} {kind:15} {related:10} {row['budget']:>6} {row['ports']:>5} {row['compared']:>5}"
              f" {liberty:>8} {signed:>8} {spread:>16}")
        compared += row["compared"]
    print(f"no figure in either: {', '.join(silent)}")
    print()
    print("Liberty alone, by group: worst setup and hold, latest and earliest clock to output, in ps")
    print(f"{'group':14} {'clock':5} {'setup':>8} {'hold':>8} {'latest':>8} {'earliest':>8}")
    by_group = defaultdict(lambda: defaultdict(list))
    for (kind, port, related), value in library.items():
        if kind in ("setup", "hold", "clock to output", "early clock to output"):
            by_group[(group_of(port), related)][kind].append(value)
    for (group, related), kinds in sorted(by_group.items()):
        cells = [f"{max(kinds[kind]):.1f}" if kinds[kind] else "-" for kind in ("setup", "hold", "clock to output")]
        cells.append(f"{min(kinds['early clock to output']):.1f}" if kinds["early clock to output"] else "-")
        print(f"{group:14} {related:5} {cells[0]:>8} {cells[1]:>8} {cells[2]:>8} {cells[3]:>8}")
    for clock in sorted({key[1] for key in library if key[0].endswith("clock_tree_path")}):
        print(f"clock tree path of {clock} in the Liberty: {library[('min_clock_tree_path', clock, None)]:.1f} ps"
              f" early, {library[('max_clock_tree_path', clock, None)]:.1f} ps late")
    if not compared:
        print("FAIL  port_timing: no port has both figures")
        return 1
    print(f"DONE port_timing: {compared} ports compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
