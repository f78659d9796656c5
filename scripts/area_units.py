#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lef  # noqa: E402

COLUMNS = ["module", "cells", "area_um2", "macro_cells", "macro_area_um2", "macros", "registers",
           "register_area_um2", "children"]
TOTAL = "*"

# UNITS
# A module that the top instantiates starts a unit, and the modules under it belong to
# it, unless one of them starts a unit of its own (the self-test engine in the control).
UNITS = [
    ("feeder", "gemm_feeder"),
    ("loader", "gemm_loader"),
    ("sequencer", "gemm_sequencer"),
    ("accumulator", "gemm_accumulator"),
    ("drain", "gemm_drain"),
    ("control", "gemm_control"),
    ("self-test engine", "gemm_mbist"),
]
# SRAM wrappers by the macro they hold.
WRAPPER = "gemm_sram"
WRAPPER_KINDS = [("SRAM wrapper 128-bit", "fakeram_256x128"), ("SRAM wrapper 32-bit", "fakeram7_256x32")]
GLUE = "top glue"
REGISTERS = ["DFF*", "SDF*", "ASYNC_DFF*"]

# The plan's figures for the top's own logic.
PLAN_CELLS = 45000
PLAN_CELLS_BEFORE_BACKGROUNDS = 32000


class Failure(Exception):
    pass


def base(module):
    """The module of the text behind a name that synthesis gave a variant (m__hash, m$1)."""
    return re.split(r"__|\$", module, maxsplit=1)[0]


def counts(text, where):
    found = {}
    for item in filter(None, text.split(",")):
        name, _, count = item.rpartition(":")
        if not name or not count.isdigit():
            raise Failure(f"{where}: unparsed name:count {item!r}")
        found[name] = int(count)
    return found


def read_modules(path):
    if not path.is_file():
        raise Failure(f"no table {path}")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise Failure(f"{path} does not start with the expected header")
        rows = list(reader)
    modules = {}
    for number, row in enumerate(rows, start=2):
        where = f"{path}:{number}"
        if None in row or any(value is None for value in row.values()):
            fields = sum(value is not None for key, value in row.items() if key is not None) + len(row.get(None) or [])
            raise Failure(f"{where}: a row of {fields} fields, not {len(COLUMNS)}")
        try:
            item = {
                "cells": int(row["cells"]), "area": float(row["area_um2"]),
                "macro_cells": int(row["macro_cells"]), "macro_area": float(row["macro_area_um2"]),
                "macros": counts(row["macros"], where), "registers": int(row["registers"]),
                "register_area": float(row["register_area_um2"]), "children": counts(row["children"], where),
            }
        except ValueError as error:
            raise Failure(f"{where}: unparsed figure: {error}") from error
        if row["module"] in modules:
            raise Failure(f"{where}: module {row['module']} is listed twice")
        modules[row["module"]] = item
    if TOTAL not in modules:
        raise Failure(f"{path} has no row '{TOTAL}' for the whole design (cut short?)")
    if len(modules) < 2:
        raise Failure(f"{path} lists no module")
    return modules


# ATTRIBUTION
def attribute(modules):
    """Per unit: instances, and cells, registers and area with the macros taken out."""
    top = next(iter(modules[TOTAL]["children"]))
    if top not in modules:
        raise Failure(f"the top {top} has no row")
    roots = {module: unit for unit, module in UNITS}
    units = defaultdict(lambda: {"instances": 0, "cells": 0, "registers": 0, "register_area": 0.0, "area": 0.0,
                                 "modules": defaultdict(int), "macros": defaultdict(int), "macro_area": 0.0})
    reached = set()

    def add(module, unit, times):
        row = modules.get(module)
        if row is None:
            raise Failure(f"module {module} has no row")
        reached.add(module)
        figures = units[unit]
        figures["cells"] += times * (row["cells"] - row["macro_cells"])
        figures["area"] += times * (row["area"] - row["macro_area"])
        figures["registers"] += times * row["registers"]
        figures["register_area"] += times * row["register_area"]
        figures["modules"][module] += times
        figures["macro_area"] += times * row["macro_area"]
        for macro, count in row["macros"].items():
            figures["macros"][macro] += times * count
        for child, count in row["children"].items():
            child_unit = unit
            if base(child) in roots:
                child_unit = roots[base(child)]
                units[child_unit]["instances"] += times * count
            elif base(child) == WRAPPER:
                child_unit = wrapper_kind(child, modules)
                units[child_unit]["instances"] += times * count
            elif unit == GLUE:
                raise Failure(f"the top instantiates {child}, which belongs to no unit")
            add(child, child_unit, times * count)

    units[GLUE]["instances"] = 1
    add(top, GLUE, 1)
    unreached = sorted(set(modules) - reached - {TOTAL})
    if unreached:
        raise Failure(f"modules that the top does not reach: {', '.join(unreached)}")
    for unit, module in UNITS:
        if not units[unit]["instances"]:
            raise Failure(f"no instance of {module} ({unit})")
    for kind, _ in WRAPPER_KINDS:
        if not units[kind]["instances"]:
            raise Failure(f"no {kind}")
    return top, units


def wrapper_kind(module, modules):
    held = modules.get(module, {}).get("macros", {})
    for kind, macro in WRAPPER_KINDS:
        if held == {macro: 1}:
            return kind
    raise Failure(f"SRAM wrapper {module} holds {held or 'no macro'}, not one of "
                  f"{', '.join(macro for _, macro in WRAPPER_KINDS)}")


# REGISTER COPIES
def read_families(path, level):
    """The copy families of scripts/clone_slack.tcl: name and pattern."""
    if not path.is_file():
        raise Failure(f"no clone family list {path}")
    found = re.search(r"^set families\(" + re.escape(level) + r"\) \{\n(.*?)^\}", path.read_text(), re.M | re.S)
    if not found:
        raise Failure(f"{path} gives no families for {level}")
    families = []
    for number, line in enumerate(found[1].splitlines(), start=1):
        if not line.strip():
            continue
        item = re.fullmatch(r"\s*(\w+)\s+\{(.+)\}\s*", line)
        if not item:
            raise Failure(f"{path}: unparsed family line {line.strip()!r}")
        families.append((item[1], re.compile(item[2])))
    if not families:
        raise Failure(f"{path} lists no family for {level}")
    return families


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
SKIPPED_WORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path):
    """Modules of a gate netlist: name -> list of (master, instance)."""
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    modules = {}
    current = None
    for number, line in enumerate(path.open(), start=1):
        if line.startswith("module "):
            current = modules.setdefault(re.match(r"module\s+([\w$\\]+)", line)[1], [])
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        found = INSTANCE.match(line)
        if found and found[1] not in SKIPPED_WORDS:
            if current is None:
                raise Failure(f"{path}:{number}: an instance outside a module")
            current.append((found[1], found[2].lstrip("\\")))
    if not modules:
        raise Failure(f"{path} holds no module")
    return modules


def register_copies(netlist, top, families, masters):
    cells = netlist.get(top)
    if not cells:
        raise Failure(f"the netlist has no cells in {top}")
    by_family = defaultdict(lambda: [0, 0, 0.0])
    for master, name in cells:
        for family, pattern in families:
            if pattern.search(name):
                if master not in masters:
                    raise Failure(f"master {master} of {name} is in no LEF")
                width, height = masters[master]["size"]
                figures = by_family[family]
                figures[0] += 1
                figures[1] += any(fnmatch.fnmatchcase(master, p) for p in REGISTERS)
                figures[2] += width * height
                break
    missing = [family for family, _ in families if family not in by_family]
    if missing:
        raise Failure(f"no cell of the netlist matches the copy families {', '.join(missing)}")
    return by_family


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Synthesized cells and area of the top by unit.")
    parser.add_argument("modules", type=Path, help="cells and area by module of the attribution run (module_area.py)")
    parser.add_argument("--flat", type=Path, required=True,
                        help="the same table of the flow's flat synthesis (module_area.py on its cell report)")
    parser.add_argument("--netlist", type=Path, required=True, help="the flow's flat synthesized netlist of the top")
    parser.add_argument("--families", type=Path, default=Path("scripts/clone_slack.tcl"))
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs, for the area of the register copies")
    parser.add_argument("--out", type=Path, help="the table by unit, as TSV")
    arguments = parser.parse_args()
    try:
        modules = read_modules(arguments.modules)
        flat = read_modules(arguments.flat)
        top, units = attribute(modules)
        masters = {}
        for lef in arguments.lef:
            read_lef(lef, masters)
        if not masters:
            raise Failure("no cell LEF read (--lef)")
        families = read_families(arguments.families, top)
        copies = register_copies(read_netlist(arguments.netlist), top, families, masters)
    except (Failure, OSError) as error:
        print(f"FAIL area_units: {error}")
        return 1

    order = [unit for unit, _ in UNITS[:5]] + ["control", "self-test engine"] + [kind for kind, _ in WRAPPER_KINDS] + [GLUE]
    total_cells = sum(units[unit]["cells"] for unit in order)
    total_area = sum(units[unit]["area"] for unit in order)
    total_registers = sum(units[unit]["registers"] for unit in order)
    whole = modules[TOTAL]
    flat_whole = flat[TOTAL]
    if total_cells != whole["cells"] - whole["macro_cells"] or abs(total_area - (whole["area"] - whole["macro_area"])) > 0.05:
        print(f"FAIL area_units: the units add up to {total_cells} cells and {total_area:.1f} um2, the design to "
              f"{whole['cells'] - whole['macro_cells']} and {whole['area'] - whole['macro_area']:.1f}")
        return 1

    rows = []
    print(f"Synthesized cells and area of {top} by unit, macros and tiles taken out ({arguments.modules})")
    print(f"{'unit':28} {'inst':>4} {'cells':>7} {'regs':>6} {'area um2':>9} {'share':>6}  modules")
    for unit in order:
        figures = units[unit]
        names = ", ".join(f"{name}" + (f" x{count}" if count != figures["instances"] else "")
                          for name, count in figures["modules"].items())
        if unit.startswith("SRAM wrapper"):
            instances = figures["instances"]
            line = (unit + " (each)", 1, figures["cells"] / instances, figures["registers"] / instances,
                    figures["area"] / instances, None, names)
            print(f"{line[0]:28} {1:4d} {line[2]:7.0f} {line[3]:6.0f} {line[4]:9.1f} {'':>6}  {names}")
            rows.append(line)
        share = 100.0 * figures["area"] / total_area
        label = unit + (f" (all {figures['instances']})" if unit.startswith("SRAM wrapper") else "")
        print(f"{label:28} {figures['instances']:4d} {figures['cells']:7d} {figures['registers']:6d} "
              f"{figures['area']:9.1f} {share:5.1f}%" + ("" if unit.startswith("SRAM wrapper") else f"  {names}"))
        rows.append((label, figures["instances"], figures["cells"], figures["registers"], figures["area"], share, names))
    print(f"{'total':28} {'':4} {total_cells:7d} {total_registers:6d} {total_area:9.1f} {100.0:5.1f}%")
    rows.append(("total", "", total_cells, total_registers, total_area, 100.0, ""))

    copy_cells = sum(figures[0] for figures in copies.values())
    copy_registers = sum(figures[1] for figures in copies.values())
    copy_area = sum(figures[2] for figures in copies.values())
    print(f"{'register copies':28} {'':4} {copy_cells:7d} {copy_registers:6d} {copy_area:9.1f} "
          f"{100.0 * copy_area / total_area:5.1f}%  part of the accumulator's figure, counted in {arguments.netlist}")
    for family, (cells, registers, area) in copies.items():
        print(f"  {family:26} {'':4} {cells:7d} {registers:6d} {area:9.1f}")
    rows.append(("register copies (in accumulator)", "", copy_cells, copy_registers, copy_area,
                 100.0 * copy_area / total_area, ",".join(f"{f}:{c[0]}" for f, c in copies.items())))

    # THE TWO RUNS AND THE PLAN
    macros = ", ".join(f"{count} {name}" for name, count in sorted(whole["macros"].items()))
    print()
    print(f"macros and tiles taken out: {macros}, {whole['macro_area']:.1f} um2")
    print(f"attribution run:      {whole['cells']:6d} cells, {whole['area']:9.1f} um2 with macros; "
          f"{whole['cells'] - whole['macro_cells']} standard cells, {whole['registers']} registers, "
          f"{whole['area'] - whole['macro_area']:.1f} um2 without")
    print(f"flat synthesis (flow): {flat_whole['cells']:6d} cells, {flat_whole['area']:9.1f} um2 with macros; "
          f"{flat_whole['cells'] - flat_whole['macro_cells']} standard cells, {flat_whole['registers']} registers, "
          f"{flat_whole['area'] - flat_whole['macro_area']:.1f} um2 without ({arguments.flat})")
    flat_cells = flat_whole["cells"] - flat_whole["macro_cells"]
    flat_area = flat_whole["area"] - flat_whole["macro_area"]
    print(f"the runs differ by {total_cells - flat_cells:+d} standard cells and {total_area - flat_area:+.1f} um2 "
          f"({100.0 * (total_area - flat_area) / flat_area:+.2f} %): the attribution run keeps the module borders "
          f"after optimising across them, and constraints that name the flat netlist's cells may name nothing there "
          f"(module_area's notes)")
    wrappers = sum(units[kind]["cells"] for kind, _ in WRAPPER_KINDS)
    selftest = units["self-test engine"]["cells"]
    print(f"plan: about {PLAN_CELLS:,} cells of the top's own logic, about {PLAN_CELLS_BEFORE_BACKGROUNDS:,} before the "
          f"self-test backgrounds; flat {flat_cells:,} ({100.0 * (flat_cells / PLAN_CELLS - 1):+.1f} %, "
          f"{100.0 * (flat_cells / PLAN_CELLS_BEFORE_BACKGROUNDS - 1):+.1f} %), attribution {total_cells:,} "
          f"({100.0 * (total_cells / PLAN_CELLS - 1):+.1f} %, {100.0 * (total_cells / PLAN_CELLS_BEFORE_BACKGROUNDS - 1):+.1f} %)")
    print(f"the SRAM wrappers and the self-test engine, where the backgrounds' write and compare logic lies, hold "
          f"{wrappers + selftest:,} of the attribution run's cells")

    if arguments.out:
        partial = arguments.out.with_name(arguments.out.name + ".part")
        with partial.open("w") as handle:
            handle.write("\t".join(["unit", "instances", "cells", "registers", "area_um2", "share_pct", "modules"]) + "\n")
            for label, instances, cells, registers, area, share, names in rows:
                handle.write("\t".join([label, str(instances), f"{cells:g}" if isinstance(cells, float) else str(cells),
                                        f"{registers:g}" if isinstance(registers, float) else str(registers),
                                        f"{area:.3f}", "" if share is None else f"{share:.2f}", names]) + "\n")
        partial.replace(arguments.out)
    print(f"DONE area_units {arguments.modules}: {len(order)} units, {total_cells} cells, {total_area:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
