#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

COLUMNS = ["module", "cells", "area_um2", "macro_cells", "macro_area_um2", "macros", "registers",
           "register_area_um2", "children"]
TOTAL = "*"

HEADER = re.compile(r"^=== (?P<name>.+) ===$")
PORTS = re.compile(r"^\s*(?P<count>\d+)\s+-\s+port(?: bit)?s$")
CELLS = re.compile(r"^\s*(?P<count>\d+)\s+(?P<area>\d+(?:\.\d+)?)\s+cells$")
CELL = re.compile(r"^\s*(?P<count>\d+)\s+(?P<area>\d+(?:\.\d+)?|-)\s+(?P<master>[A-Za-z_][\w$\\.]*)$")
SUBMODULES = re.compile(r"^\s*(?P<count>\d+)\s+-\s+submodules$")
SUBMODULE = re.compile(r"^\s*(?P<count>\d+)\s+-\s+(?P<name>\S+)$")
CHIP_AREA = re.compile(r"^\s*Chip area for (?P<top>top )?module '\\?(?P<name>[^']+)': (?P<area>\d+(?:\.\d+)?)$")
SEQUENTIAL = re.compile(r"^\s*of which used for sequential elements: \d+(?:\.\d+)? \(\d+(?:\.\d+)?%\)$")
# The report prints areas to three decimals; a sum of n of them may be off by n half-units.
ROUNDING = 0.0005


class Failure(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def parse(path):
    """Sections of the report: name -> dict of the cells line, the cell lines, the submodule
    lines and the module's area."""
    if not path.is_file():
        raise Failure(f"no report {path}")
    sections = {}
    order = []
    current = None
    in_submodules = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        if found := HEADER.match(line):
            name = found["name"]
            if name in sections:
                raise Failure(f"{where}: module {name} is listed twice")
            current = {"name": name, "cells": None, "masters": [], "children": [], "submodules": None,
                       "chip_area": None, "line": number}
            sections[name] = current
            order.append(name)
            in_submodules = False
            continue
        if current is None:
            raise Failure(f"{where}: a line before the first module: {line.strip()!r}")
        if current["chip_area"] is not None:
            if SEQUENTIAL.match(line):
                continue
            raise Failure(f"{where}: unparsed line after the area of {current['name']}: {line.strip()!r}")
        if PORTS.match(line):
            continue
        if found := CELLS.match(line):
            if current["cells"] is not None:
                raise Failure(f"{where}: a second cells line in {current['name']}")
            current["cells"] = (int(found["count"]), float(found["area"]))
            continue
        if found := SUBMODULES.match(line):
            current["submodules"] = int(found["count"])
            in_submodules = True
            continue
        if in_submodules and (found := SUBMODULE.match(line)):
            current["children"].append((found["name"], int(found["count"])))
            continue
        if found := CELL.match(line):
            if in_submodules:
                raise Failure(f"{where}: a cell after the submodules of {current['name']}: {line.strip()!r}")
            if found["area"] == "-":
                raise Failure(f"{where}: a cell without area in {current['name']}: {line.strip()!r}")
            current["masters"].append((found["master"], int(found["count"]), float(found["area"])))
            continue
        if found := CHIP_AREA.match(line):
            wanted = current["name"]
            if found["name"] != wanted and found["name"].lstrip("\\") != wanted:
                if not (found["top"] and wanted == "design hierarchy"):
                    raise Failure(f"{where}: the area of {found['name']} closes the section of {wanted}")
            current["chip_area"] = float(found["area"])
            current["top"] = found["name"] if found["top"] else None
            continue
        raise Failure(f"{where}: unparsed line: {line.strip()!r}")
    if not order:
        raise Failure(f"{path} lists no module")
    for name in order:
        section = sections[name]
        if section["chip_area"] is None:
            raise Failure(f"{path}:{section['line']}: {name} has no area line (the report is cut short)")
        if section["submodules"] is not None and section["submodules"] != sum(n for _, n in section["children"]):
            raise Failure(f"{path}:{section['line']}: {name} counts {section['submodules']} submodules but lists "
                          f"{sum(n for _, n in section['children'])}")
    return sections, order


def check_sums(section, path):
    name = section["name"]
    count, area = section["cells"] if section["cells"] else (0, 0.0)
    listed = sum(n for _, n, _ in section["masters"])
    listed_area = sum(a for _, _, a in section["masters"])
    if listed != count:
        raise Failure(f"{path}:{section['line']}: {name} counts {count} cells but lists {listed}")
    slack = ROUNDING * (len(section["masters"]) + 1) + 1e-9
    if abs(listed_area - area) > slack or abs(section["chip_area"] - area) > ROUNDING + 1e-9:
        raise Failure(f"{path}:{section['line']}: the areas of {name} do not add up "
                      f"({listed_area:.3f} listed, {area:.3f} in the cells line, {section['chip_area']:.6f} in all)")


def row(name, section, macro_patterns, register_patterns):
    masters = section["masters"]
    macros = [(m, n, a) for m, n, a in masters if matches(m, macro_patterns)]
    registers = [(m, n, a) for m, n, a in masters if matches(m, register_patterns)]
    return {
        "module": name,
        "cells": sum(n for _, n, _ in masters),
        "area_um2": f"{section['chip_area']:.6f}",
        "macro_cells": sum(n for _, n, _ in macros),
        "macro_area_um2": f"{sum(a for _, _, a in macros):.3f}",
        "macros": ",".join(f"{m}:{n}" for m, n, _ in macros),
        "registers": sum(n for _, n, _ in registers),
        "register_area_um2": f"{sum(a for _, _, a in registers):.3f}",
        "children": ",".join(f"{child}:{n}" for child, n in section["children"]),
    }


def whole(name, sections, memo):
    """Cells and area of a module with its submodules, as the rows add them up."""
    if name not in memo:
        section = sections.get(name)
        if section is None:
            raise Failure(f"submodule {name} has no section of its own")
        count = sum(n for _, n, _ in section["masters"])
        area = section["chip_area"]
        for child, n in section["children"]:
            child_count, child_area = whole(child, sections, memo)
            count += n * child_count
            area += n * child_area
        memo[name] = (count, area)
    return memo[name]


def convert(path, macro_patterns, register_patterns):
    sections, order = parse(path)
    if "design hierarchy" not in sections:
        # A flat report (report_cell_usage -flat) holds one module, which is the whole.
        if len(order) != 1 or sections[order[0]]["children"]:
            raise Failure(f"{path} has no design hierarchy section (cut short?)")
        check_sums(sections[order[0]], path)
        rows = [row(order[0], sections[order[0]], macro_patterns, register_patterns)]
        total = dict(rows[0], module=TOTAL, children=f"{order[0]}:1")
        return rows + [total]
    hierarchy = sections["design hierarchy"]
    top = hierarchy.get("top")
    if not top or top not in sections:
        raise Failure(f"{path}: the design hierarchy names no top module that the report lists")
    rows = []
    for name in order:
        if name == "design hierarchy":
            continue
        check_sums(sections[name], path)
        rows.append(row(name, sections[name], macro_patterns, register_patterns))
    check_sums(hierarchy, path)
    count, area = whole(top, sections, {})
    total_count = sum(n for _, n, _ in hierarchy["masters"])
    if count != total_count or abs(area - hierarchy["chip_area"]) > 0.01:
        raise Failure(f"{path}: the modules add up to {count} cells and {area:.3f} um2, the design hierarchy "
                      f"to {total_count} and {hierarchy['chip_area']:.3f}")
    total = row(TOTAL, hierarchy, macro_patterns, register_patterns)
    total["children"] = f"{top}:1"
    rows.append(total)
    return rows


def dropped_constraints(path):
    """Constraint commands that failed in the run (SDC-002), which a run by module may
    meet where the constraints name cells of the flat netlist."""
    if not path.is_file():
        raise Failure(f"no log {path}")
    found = []
    for line in path.read_text().splitlines():
        if line.startswith("Warning: [SDC-002]") and "dropped" in line:
            found.append(line.split("]", 1)[1].strip())
    return found


def main():
    parser = argparse.ArgumentParser(description="Cells and area by module from the synthesis report.")
    parser.add_argument("report", type=Path, help="cells_by_module.txt of a SYNTH_BY_MODULE run")
    parser.add_argument("table", type=Path, help="the TSV to write")
    parser.add_argument("--macro", action="append", default=[], help="master pattern of a macro or black box")
    parser.add_argument("--register", action="append", default=[], help="master pattern of a register")
    parser.add_argument("--log", type=Path, help="the run's log, whose dropped constraints (SDC-002) are shown")
    arguments = parser.parse_args()
    try:
        rows = convert(arguments.report, arguments.macro, arguments.register)
        dropped = dropped_constraints(arguments.log) if arguments.log else []
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL module_area: {error}")
        return 1
    for line in dropped:
        print(f"note: this run dropped a constraint: {line}")
    partial = arguments.table.with_name(arguments.table.name + ".part")
    with partial.open("w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for item in rows:
            handle.write("\t".join(str(item[column]) for column in COLUMNS) + "\n")
    partial.replace(arguments.table)
    print(f"DONE module_area {arguments.report}: {len(rows) - 1} modules written to {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
