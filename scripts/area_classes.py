#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import repair_buffers  # noqa: E402

COLUMNS = ["instance", "master", "area_um2", "class", "repeater", "region", "module"]
ROW_COLUMNS = ["rows", "row_length_um", "row_pitch_um", "row_area_um2"]
# The repeater classes of repair_buffers, but for the buffers of synthesis, which count as logic.
REPAIR_CLASSES = [name for name in repair_buffers.CLASSES if name != "synthesis"]
CLASSES = ["registers", "clock_gates", "logic"] + REPAIR_CLASSES
REGIONS = repair_buffers.REGIONS
# Cell area may differ from check_floorplan's by the rounding of 63,000 figures to six decimals.
AGREEMENT = 0.01


Failure = repair_buffers.Failure


def read_table(path):
    if not path.is_file():
        raise Failure(f"no table {path}")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise Failure(f"{path} does not start with the expected header")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if None in row or any(value is None for value in row.values()):
            fields = sum(value is not None for key, value in row.items() if key is not None) + len(row.get(None) or [])
            raise Failure(f"{path}:{number}: a row of {fields} fields, not {len(COLUMNS)}")
        if row["class"] not in CLASSES:
            raise Failure(f"{path}:{number}: unknown class {row['class']!r} of {row['instance']}")
        if row["region"] not in REGIONS:
            raise Failure(f"{path}:{number}: unknown region {row['region']!r} of {row['instance']}")
        if row["repeater"] not in ("0", "1"):
            raise Failure(f"{path}:{number}: unparsed repeater flag {row['repeater']!r}")
        try:
            row["area"] = float(row["area_um2"])
        except ValueError as error:
            raise Failure(f"{path}:{number}: unparsed figure: {error}") from error
    if not rows:
        raise Failure(f"{path} lists no cell")
    return rows


def read_rows(path):
    if not path.is_file():
        raise Failure(f"no row table {path}")
    lines = path.read_text().splitlines()
    if len(lines) != 2 or lines[0].split("\t") != ROW_COLUMNS:
        raise Failure(f"{path} is not a header and one row of {', '.join(ROW_COLUMNS)}")
    try:
        figures = dict(zip(ROW_COLUMNS, map(float, lines[1].split("\t"))))
    except ValueError as error:
        raise Failure(f"{path}:2: unparsed figure: {error}") from error
    if len(lines[1].split("\t")) != len(ROW_COLUMNS) or figures["row_area_um2"] <= 0:
        raise Failure(f"{path}:2: no row area")
    return figures


def floorplan_figures(def_file, lefs):
    """Cell area, cell count and row area as check_floorplan.py takes them."""
    masters = {}
    for lef in lefs:
        check_floorplan.read_lef(lef, masters)
    design = check_floorplan.read_def(def_file)
    area = 0.0
    count = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Failure(f"master {component['master']} of {name} is in no LEF")
        if master["class"].startswith("BLOCK") or master["class"] in check_floorplan.SKIPPED_CLASSES:
            continue
        width, height = master["size"]
        area += width * height
        count += 1
    rows = sum(end - x for x, _, end in design["rows"]) * check_floorplan.row_height(design, masters)
    return area, count, rows


# REPAIR BUFFERS BY NET GROUP
# A net group is the module route of repair_buffers.py (source module > sink modules,
# through repeaters) with the register pins it reaches; 'glue' stands for the cells that
# synthesis named without hierarchy, which are most of the flat netlist's logic.
def group(row):
    pins = sorted({sink.split(":")[1] for sink in row["sinks"].split(",") if ":" in sink})
    return repair_buffers.route(row) + (f" [{','.join(pins[:3])}]" if pins else "")


def main():
    parser = argparse.ArgumentParser(description="Placed area of a level by class, and its repair buffers by net group.")
    parser.add_argument("table", type=Path, help="one row a cell, as area_classes.tcl writes it")
    parser.add_argument("--rows", type=Path, help="the row area beside it (default: TABLE's stem + _rows.tsv)")
    parser.add_argument("--buffers", type=Path, help="the table of repair_buffers.tcl of the same stage")
    parser.add_argument("--groups", type=int, default=12, help="net groups shown")
    parser.add_argument("--def", dest="def_file", type=Path, help="the stage's DEF, to agree with check_floorplan.py")
    parser.add_argument("--lef", action="append", default=[], help="LEFs for --def")
    parser.add_argument("--out", type=Path, help="the summary by class, as TSV")
    arguments = parser.parse_args()
    rows_path = arguments.rows or arguments.table.with_name(arguments.table.stem + "_rows.tsv")
    try:
        cells = read_table(arguments.table)
        rows = read_rows(rows_path)
        buffers = repair_buffers.read_rows(arguments.buffers) if arguments.buffers else None
        checked = floorplan_figures(arguments.def_file, arguments.lef) if arguments.def_file else None
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL area_classes: {error}")
        return 1

    total = sum(cell["area"] for cell in cells)
    row_area = rows["row_area_um2"]
    by_class = defaultdict(list)
    for cell in cells:
        by_class[cell["class"]].append(cell)
    regions = [region for region in REGIONS if any(cell["region"] == region for cell in cells)]

    # CLASSES
    print(f"Placed cell area by class ({arguments.table}); taps, end caps, fillers and macros left out")
    print(f"{'class':12} {'cells':>7} {'um2':>9} {'share':>6} {'of rows':>7}  "
          + " ".join(f"{region:>12}" for region in regions) + "   (area by region)")
    summary = []
    for name in CLASSES:
        members = by_class.get(name)
        if not members:
            continue
        area = sum(cell["area"] for cell in members)
        where = defaultdict(float)
        for cell in members:
            where[cell["region"]] += cell["area"]
        print(f"{name:12} {len(members):7d} {area:9.1f} {100.0 * area / total:5.1f}% {100.0 * area / row_area:6.1f}%  "
              + " ".join(f"{where[region]:12.1f}" for region in regions))
        summary.append((name, len(members), area))
        if name == "logic":
            made = [cell for cell in members if cell["repeater"] == "1"]
            made_area = sum(cell["area"] for cell in made)
            print(f"{'  synth bufs':12} {len(made):7d} {made_area:9.1f} {100.0 * made_area / total:5.1f}% "
                  f"{100.0 * made_area / row_area:6.1f}%  buffers and inverters of synthesis (or resized by repair), in logic")
    repair = [cell for cell in cells if cell["class"] in REPAIR_CLASSES]
    repair_area = sum(cell["area"] for cell in repair)
    print(f"{'repair (all)':12} {len(repair):7d} {repair_area:9.1f} {100.0 * repair_area / total:5.1f}% "
          f"{100.0 * repair_area / row_area:6.1f}%  the repeater classes together")
    print(f"{'total':12} {len(cells):7d} {total:9.1f} {100.0:5.1f}% {100.0 * total / row_area:6.1f}%")
    print(f"rows: {int(rows['rows'])} rows, {rows['row_length_um']:.2f} um long, pitch {rows['row_pitch_um']:.3f} um, "
          f"{row_area:.1f} um2; utilization {total / row_area:.4f}")
    if checked:
        area, count, checked_rows = checked
        agree = abs(area - total) <= AGREEMENT and count == len(cells) and abs(checked_rows - row_area) <= AGREEMENT
        print(f"check_floorplan.py's figures from {arguments.def_file}: {count} cells, {area:.3f} um2 over rows "
              f"{checked_rows:.3f} um2, utilization {area / checked_rows:.4f}; this table {len(cells)} cells, "
              f"{total:.3f} um2 over {row_area:.3f} um2: " + ("agree" if agree else "DIFFER"))
        if not agree:
            print("FAIL area_classes: the table does not add up to check_floorplan.py's cell or row area")
            return 1

    # MODULES
    print()
    print("placed cell area by module of the instance name: registers keep their module's name, while the logic that")
    print("synthesis named without hierarchy (_N_) and the repair cells count as glue")
    by_module = defaultdict(lambda: [0, 0.0, 0.0])
    for cell in cells:
        figures = by_module[cell["module"]]
        figures[0] += 1
        figures[1] += cell["area"]
        if cell["class"] in REPAIR_CLASSES:
            figures[2] += cell["area"]
    for module, (count, area, repaired) in sorted(by_module.items(), key=lambda item: -item[1][1]):
        print(f"  {module:16} {count:7d} {area:9.1f} {100.0 * area / total:5.1f}%   of it repair classes {repaired:7.1f}")

    # REPAIR BUFFERS BY NET GROUP
    if buffers is not None:
        print()
        listed = [row for row in buffers if row["class"] in REPAIR_CLASSES]
        listed_area = sum(row["area"] for row in listed)
        print(f"repair buffers by net group ({arguments.buffers}): {len(listed)} cells, {listed_area:.1f} um2 "
              f"(the class table counts {len(repair)}, {repair_area:.1f} um2; the buffer table leaves out repeaters "
              f"that drive no signal or clock net)")
        routes = defaultdict(lambda: [0, 0.0, Counter(), Counter()])
        for row in listed:
            figures = routes[group(row)]
            figures[0] += 1
            figures[1] += row["area"]
            figures[2][row["class"]] += 1
            figures[3][repair_buffers.kind(row)] += 1
        print(f"  {'cells':>6} {'um2':>8} {'share':>6}  net group (source > sink modules [register pins])  classes; kinds")
        ranked = sorted(routes.items(), key=lambda item: -item[1][1])
        for text, (count, area, classes, kinds) in ranked[:arguments.groups]:
            print(f"  {count:6d} {area:8.1f} {100.0 * area / listed_area:5.1f}%  {text}  "
                  f"{dict(classes.most_common(3))}; {dict(kinds.most_common(2))}")
        rest = ranked[arguments.groups:]
        if rest:
            print(f"  {sum(item[1][0] for item in rest):6d} {sum(item[1][1] for item in rest):8.1f} "
                  f"{100.0 * sum(item[1][1] for item in rest) / listed_area:5.1f}%  {len(rest)} other groups")
        by_kind = defaultdict(lambda: [0, 0.0])
        for row in listed:
            by_kind[repair_buffers.kind(row)][0] += 1
            by_kind[repair_buffers.kind(row)][1] += row["area"]
        print("  by kind of net: " + ", ".join(f"{name} {by_kind[name][0]} cells {by_kind[name][1]:.1f} um2"
                                             for name in repair_buffers.KINDS if name in by_kind))

    if arguments.out:
        partial = arguments.out.with_name(arguments.out.name + ".part")
        with partial.open("w") as handle:
            handle.write("class\tcells\tarea_um2\tshare_pct\trow_pct\n")
            for name, count, area in summary + [("total", len(cells), total)]:
                handle.write(f"{name}\t{count}\t{area:.3f}\t{100.0 * area / total:.2f}\t{100.0 * area / row_area:.2f}\n")
        partial.replace(arguments.out)
    print(f"DONE area_classes {arguments.table}: {len(cells)} cells, {total:.1f} um2, utilization {total / row_area:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
