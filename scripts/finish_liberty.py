#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# DERATES
# The timing model carries the constraints' derates in its setup and hold checks, but its
# delay arcs (clock to output, input to output) and its clock tree paths are written at
# the library's own delays. Sign-off derates every cell and wire of those paths, so their
# delay tables are scaled here: the late groups by the late derate and the early groups
# (those with an sdf_cond, and the minimum clock tree path) by the early derate. Slews and
# check tables stay as written. No port path of the levels runs through an SRAM macro,
# whose own derate is larger; the port timing report would show one as optimism.
SCALED_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
                "max_clock_tree_path", "min_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
CHECK_TYPES = {"setup_rising", "hold_rising", "recovery_rising", "removal_rising"}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$")


class Failure(Exception):
    pass


def derates(files):
    found = defaultdict(set)
    for path in files:
        for line in Path(path).read_text().splitlines():
            if match := DERATE.match(line):
                found[match[1]].add(float(match[2]))
    if sorted(found) != ["early", "late"] or any(len(values) != 1 for values in found.values()):
        raise Failure(f"no single early and late derate for cells and wires in {', '.join(map(str, files))}")
    return found["late"].pop(), found["early"].pop()


# PIN WIRES
# The wire from an input pin to its first load is inside the model's arcs, while the
# timer of sign-off, and a chip timed the same way, folds it into the driving cell's
# delay. Each delay arc and clock tree path, and each check that the session did not
# measure, is shifted by the wires at its two ends, as the views session measured them,
# late for a late figure and early for an early one.
def read_wires(path):
    wires = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if len(words) != 4 or words[0] != "wire" or words[2] not in ("max", "min"):
            raise Failure(f"unread line in {path}: {line!r}")
        wires[(words[1], words[2])] = float(words[3])
    return wires


def shift_of(kind, side, pin, related, wires, guard):
    """Shift in ps of one arc: the wires at its ends, and the guard towards the safe side."""
    return guard * (-1 if side == "early" and kind in SCALED_TYPES else 1) + wire_shift(kind, side, pin, related, wires)


def wire_shift(kind, side, pin, related, wires):
    wire = lambda name, delay: wires.get((name, delay), 0.0)
    if kind in ("setup_rising", "recovery_rising"):
        return -wire(pin, "max") + wire(related, "min")
    if kind in ("hold_rising", "removal_rising"):
        return -wire(related, "max") + wire(pin, "min")
    if kind in ("max_clock_tree_path", "min_clock_tree_path"):
        return -wire(pin, "max" if side == "late" else "min")
    if kind in SCALED_TYPES:
        return -wire(related, "max" if side == "late" else "min")
    return 0.0


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# CHECKS
# The views session measures each input's setup and hold as sign-off counts them, with the
# driving cells on and from the first loads, by data edge and at the driving cells' slews.
# Each check table is moved by a constant so that it gives that figure at those slews; a
# table without a figure of its own takes its arc's other edge, and an arc without any
# keeps the wire shift.
def read_checks(path):
    slews, figures = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "clock" and len(words) == 4:
            slews[words[1]] = {"setup": float(words[2]), "hold": float(words[3])}
        elif words[0] in ("setup", "hold") and len(words) == 6:
            figures[(words[0], words[1], words[2], words[3])] = (float(words[4]), float(words[5]))
        else:
            raise Failure(f"unread line in {path}: {line!r}")
    if not slews:
        raise Failure(f"no clock slews in {path}")
    return slews, figures


def check_shifts(lines, kind, pin, related, checks, templates):
    """Shift of each constraint table of a setup or hold group that the measured checks give."""
    if not checks or kind not in ("setup_rising", "hold_rising"):
        return {}
    slews, figures = checks
    check = kind.split("_")[0]
    body = "".join(lines)
    shifts = {}
    for edge in ("rise", "fall"):
        found = figures.get((check, pin, related, edge))
        table = re.search(rf"{edge}_constraint\((\w+)\)\s*\{{(.*?)\}}", body, re.S)
        if not found or not table or related not in slews:
            continue
        if table[1] not in templates:
            raise Failure(f"the {check} of {pin} against {related} has no known table")
        axes, values = table_values([table[2]], templates[table[1]])
        shifts[f"{edge}_constraint"] = found[0] - interpolate(axes, values, slews[related][check], found[1])
    if len(shifts) == 1:
        only = next(iter(shifts.values()))
        shifts = {"rise_constraint": only, "fall_constraint": only}
    return shifts


def scale_group(lines, pin, late, early, wires, guard, counts, checks=None, templates=None):
    body = "".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)", body)
    kind = kind[1] if kind else "combinational"
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
    related = related[1] if related else None
    side = "early" if "sdf_cond" in body or kind in ("min_clock_tree_path", "hold_rising", "removal_rising") \
        else "late"
    factor = (early if side == "early" else late) if kind in SCALED_TYPES else 1.0
    if kind not in SCALED_TYPES | CHECK_TYPES:
        return lines
    shift = shift_of(kind, side, pin, related, wires, guard)
    measured = {table: value + guard for table, value in check_shifts(lines, kind, pin, related, checks,
                                                                      templates).items()}
    if measured:
        counts[f"{kind} measured"] += 1
        counts["largest move from the wire shift"] = max(counts["largest move from the wire shift"],
                                                         *(abs(move - shift) for move in measured.values()))
    elif factor == 1.0 and shift == 0.0:
        return lines
    else:
        counts[f"{kind} {side}"] += 1
    counts["largest shift"] = max(counts["largest shift"], *(abs(move) for move in [shift, *measured.values()]))
    tables = DELAY_TABLES if kind in SCALED_TYPES else {"rise_constraint", "fall_constraint"}
    result, table = [], None
    for line in lines:
        opened = re.match(r"\s*(\w+)\s*\(", line)
        if opened and opened[1] in DELAY_TABLES | {"rise_transition", "fall_transition", "rise_constraint",
                                                   "fall_constraint"}:
            table = opened[1]
        if table in tables and ("values" in line or line.lstrip().startswith('"')):
            head, quote, rest = line.partition('"') if "values" in line else line.partition('"')
            if "index_" not in line:
                move = measured.get(table, shift)
                line = head + quote + NUMBER.sub(lambda match: number(float(match[0]) * factor + move), rest)
        if line.strip() == "}":
            table = None
        result.append(line)
    return result


# RESETS
# The model writes an asynchronous reset's recovery as a setup check. It is renamed, after
# its table is seen to agree with the recovery measured in the same session, and the
# measured removal is added as a table of its own.
def read_resets(path):
    measured = defaultdict(dict)
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if len(words) != 6 or words[0] not in ("recovery", "removal"):
            raise Failure(f"unread line in {path}: {line!r}")
        check, port, clock = words[:3]
        measured[(port, clock, check)][(float(words[3]), float(words[4]))] = float(words[5])
    return measured


def table_values(lines, template_indices):
    text = "".join(lines)
    rows = re.search(r'values\s*\((.*?)\)\s*;', text, re.S)
    indices = [re.search(rf'index_{number}\s*\(\s*"([^"]*)"', text) for number in (1, 2)]
    axes = [[float(value) for value in (found[1] if found else default).split(",")]
            for found, default in zip(indices, template_indices)]
    values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', rows[1])]
    return axes, values


def interpolate(axes, values, first, second):
    def weights(axis, at):
        for index in range(len(axis) - 1):
            if axis[index] <= at <= axis[index + 1]:
                span = axis[index + 1] - axis[index]
                return index, (at - axis[index]) / span if span else 0.0
        raise Failure(f"{at} outside the axis {axis}")
    row, across = weights(axes[0], first)
    column, down = weights(axes[1], second)
    low = values[row][column] + down * (values[row][column + 1] - values[row][column])
    high = values[row + 1][column] + down * (values[row + 1][column + 1] - values[row + 1][column])
    return low + across * (high - low)


def finish_resets(text, measured, templates, notes):
    ports = sorted({port for port, _, _ in measured})
    for port in ports:
        start = re.search(rf'\n(\s*)pin\("{re.escape(port)}"\)\s*\{{', text)
        if not start:
            raise Failure(f"no pin {port} in the model")
        indent = start[1]
        end = text.index(f"\n{indent}}}", start.end())
        pin = text[start.end():end]
        added = []
        for clock in sorted({clock for name, clock, _ in measured if name == port}):
            recovery = measured.get((port, clock, "recovery"))
            removal = measured.get((port, clock, "removal"))
            if not recovery or not removal:
                raise Failure(f"{port} has no recovery or no removal measured against {clock}")
            group = re.search(rf'timing\(\)\s*\{{\s*related_pin\s*:\s*"{clock}";\s*timing_type\s*:\s*setup_rising;'
                              rf'(.*?)\n{indent}  }}', pin, re.S)
            if not group:
                raise Failure(f"no setup check of {port} against {clock} in the model")
            template = re.search(r"rise_constraint\((\w+)\)", group[1])
            if not template or template[1] not in templates:
                raise Failure(f"the recovery of {port} against {clock} has no known table")
            axes, values = table_values([group[1]], templates[template[1]])
            worst = max(abs(interpolate(axes, values, clock_slew, reset_slew) - figure)
                        for (clock_slew, reset_slew), figure in recovery.items())
            if worst > 0.5:
                raise Failure(f"the model's recovery of {port} against {clock} differs from the measured by {worst:.2f} ps")
            pin = pin.replace(group[0], group[0].replace("timing_type : setup_rising;", "timing_type : recovery_rising;"))
            clock_slews = sorted({key[0] for key in removal})
            reset_slews = sorted({key[1] for key in removal})
            rows = [",".join(number(removal[(clock_slew, reset_slew)]) for reset_slew in reset_slews)
                    for clock_slew in clock_slews]
            body = f'",\\\n{indent}      "'.join(rows)
            added.append(f"\n{indent}  timing() {{\n{indent}    related_pin : \"{clock}\";\n"
                         f"{indent}    timing_type : removal_rising;\n"
                         f"{indent}    rise_constraint({template[1]}) {{\n"
                         f"{indent}      index_1(\"{','.join(number(value) for value in clock_slews)}\");\n"
                         f"{indent}      index_2(\"{','.join(number(value) for value in reset_slews)}\");\n"
                         f"{indent}      values(\"{body}\");\n{indent}    }}\n{indent}  }}")
            notes.append(f"{port} against {clock}: recovery {values[0][0]:.1f} ps, removal "
                         f"{removal[(clock_slews[0], reset_slews[0])]:.1f} ps at zero slews, recovery agrees within "
                         f"{worst:.2f} ps")
        text = text[:start.end()] + pin + "".join(added) + text[end:]
    return text


def templates_of(text):
    found = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = [re.search(rf'index_{number}\s*\(\s*"([^"]*)"', body) for number in (1, 2)]
        found[name] = [index[1] if index else "" for index in indices]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("library")
    parser.add_argument("--constraints", nargs="+", required=True, help="files that set the derates")
    parser.add_argument("--resets", help="recovery and removal measured in the model's session")
    parser.add_argument("--wires", help="wires behind the input pins measured in the views session")
    parser.add_argument("--checks", help="setup and hold of the inputs measured in the views session")
    parser.add_argument("--guard", type=float, default=0.0, help="ps added to every check and delay, to the safe side")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    source = Path(arguments.library)
    try:
        if not source.is_file() or source.stat().st_size == 0:
            raise Failure(f"no library {source}")
        late, early = derates(arguments.constraints)
        wires = read_wires(arguments.wires) if arguments.wires else {}
        checks = read_checks(arguments.checks) if arguments.checks else None
        text, notes = source.read_text(), []
        if arguments.resets:
            measured = read_resets(arguments.resets)
            if measured:
                text = finish_resets(text, measured, templates_of(text), notes)
        output, group, depth, pin, counts = [], None, 0, None, defaultdict(float)
        templates = templates_of(text)
        for line in text.splitlines(keepends=True):
            if group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                group, depth = [], 0
            if group is None:
                if found := re.match(r'\s*pin\("([^"]+)"\)\s*\{', line):
                    pin = found[1]
                output.append(line)
                if re.match(r"\s*library\s*\(", line):
                    output.append(f"  /* Delay arcs and clock tree paths scaled by {late:g} (late) and {early:g}"
                                  f" (early), the derates of the constraints. Setup and hold set to the checks"
                                  f" measured with the driving cells at their slews, other arcs shifted by the wire"
                                  f" behind each input pin, all by a guard of {arguments.guard:g} ps to the safe"
                                  f" side. Reset removal measured. */\n")
                continue
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                output.extend(scale_group(group, pin, late, early, wires, arguments.guard, counts, checks,
                                          templates))
                group = None
        if group is not None or not any(kind.endswith(("late", "early")) for kind in counts):
            raise Failure(f"{source} ends inside a timing group or has no delay arc")
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  finish_liberty {source.name}: {error}")
        return 1
    Path(arguments.output).write_text("".join(output))
    summary = ", ".join(f"{count:g} {kind}" for kind, count in sorted(counts.items()))
    print(f"finish_liberty {source.name}: scaled by {late:g} and {early:g}, guard {arguments.guard:g} ps, wires from"
          f" {arguments.wires or 'nowhere'}, checks from {arguments.checks or 'nowhere'}: {summary}")
    for note in notes:
        print(f"finish_liberty {source.name}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
