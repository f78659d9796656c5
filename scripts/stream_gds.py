"""Stream a routed DEF to GDS, with the cells' and macros' layouts merged in."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

import klayout.db as db

DEF_KEYWORDS = {"RECT", "MASK", "VIRTUAL", "DO", "NEW", "SHAPE", "STYLE"}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="technology file that gives the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell and macro layouts, in order of precedence")
    parser.add_argument("--black-box", action="append", default=[], help="cells that no GDS holds and may stay empty")
    parser.add_argument("--out", required=True)
    parser.add_argument("--read-def-to", help=argparse.SUPPRESS)
    return parser.parse_args()


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# READER WARNINGS
# The LEF/DEF reader drops unknown vias and unread LEF files with only a warning, and
# flushes its log late. The DEF is read in a child process, so that every line it
# prints is seen, and any warning but the unit conversion fails the stream.
EXACT_UNITS = "DEF UNITS does not match reader DBU"


def read_def_child(args, scratch):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_obstructions = False
    config.produce_blockages = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    layout.write(scratch)


def read_def(args):
    scratch = os.path.abspath(args.out) + ".def.oas"
    child = subprocess.run([sys.executable, __file__, "--read-def-to", scratch] + sys.argv[1:],
                           capture_output=True, text=True)
    sys.stderr.write(child.stderr)
    sys.stdout.write(child.stdout)
    warnings = [line for line in (child.stdout + child.stderr).splitlines()
                if re.search(r"warning|error", line, re.IGNORECASE) and EXACT_UNITS not in line]
    if (child.returncode or warnings) and os.path.exists(scratch):
        os.remove(scratch)
    if child.returncode:
        fail(f"reading {args.def_file} failed")
    if warnings:
        fail(f"{len(warnings)} reader warnings on {args.def_file}, first: {warnings[0]}")

    layout = db.Layout()
    layout.read(scratch)
    os.remove(scratch)
    if not layout.has_cell(args.top):
        fail(f"{args.def_file} holds no cell {args.top}")
    return layout


# VIA CHECK
def used_vias(path):
    names, section = set(), None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("NETS", "SPECIALNETS")):
                section = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                section = None
            elif section:
                for name in re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", line):
                    if name not in DEF_KEYWORDS:
                        names.add(name)
    return names


def check_vias(layout, top, def_file):
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    cuts = [index for index in layout.layer_indexes() if re.fullmatch(r"V\d", layout.get_info(index).name or "")
            or layout.get_info(index).layer in (18, 21, 25, 35, 45, 55, 65, 75, 85, 95)]
    missing, hollow = [], []
    names = used_vias(def_file)
    for name in sorted(names):
        cell = next((layout.cell(candidate) for candidate in (name, f"VIA_{name}") if layout.has_cell(candidate)), None)
        if cell is None or cell.name not in placed:
            missing.append(name)
        elif all(cell.bbox_per_layer(index).empty() for index in cuts):
            hollow.append(name)
    if missing:
        fail(f"{len(missing)} vias of the DEF are not in the layout: {' '.join(missing[:10])}")
    if hollow:
        fail(f"{len(hollow)} vias have no cut shapes: {' '.join(hollow[:10])}")
    return len(names)


# MERGE
def same_geometry(one, other):
    for index in one.layout().layer_indexes():
        info = one.layout().get_info(index)
        there = other.layout().find_layer(info)
        here_region = db.Region(one.begin_shapes_rec(index))
        there_region = db.Region(other.begin_shapes_rec(there)) if there is not None else db.Region()
        if not (here_region ^ there_region).is_empty():
            return False
    return True


def is_placeholder(cell):
    return cell.is_empty() and cell.child_instances() == 0


def merge(layout, path):
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        fail(f"{path} has a unit of {library.dbu} um, the DEF's layout {layout.dbu} um")

    wanted = [library.cell(name) for name in
              (cell.name for cell in layout.each_cell() if is_placeholder(cell)) if library.has_cell(name)]
    needed = set()
    for cell in wanted:
        needed.add(cell.cell_index())
        needed.update(cell.called_cells())

    layers = {index: layout.layer(library.get_info(index)) for index in library.layer_indexes()}
    mapping, filled = {}, []
    for index in library.each_cell_bottom_up():
        if index not in needed:
            continue
        source = library.cell(index)
        target = layout.cell(source.name) if layout.has_cell(source.name) else None
        if target is not None and not is_placeholder(target):
            if same_geometry(source, target):
                mapping[index] = target.cell_index()
                continue
            name = f"{source.name}_{os.path.splitext(os.path.basename(path))[0]}"
            print(f"{source.name} differs in {path}: taken in as {name}")
            target = layout.create_cell(name)
        elif target is None:
            target = layout.create_cell(source.name)
        else:
            filled.append(source.name)
        for library_layer, layer in layers.items():
            target.shapes(layer).insert(source.shapes(library_layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            target.insert(array)
        mapping[index] = target.cell_index()
    print(f"{path}: {len(filled)} cells filled")


# COMPLETENESS
def check_cells(layout, top, black_boxes):
    empty, boxes = [], []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.is_empty() or cell.child_instances():
            continue
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in black_boxes):
            boxes.append(cell.name)
        else:
            empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells of the DEF have no layout in any GDS: {' '.join(sorted(empty)[:20])}")
    if boxes:
        print(f"black boxes, left empty: {' '.join(sorted(boxes))}")


def main():
    args = arguments()
    if args.read_def_to:
        read_def_child(args, args.read_def_to)
        return
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout = read_def(args)
    top = layout.cell(args.top)
    via_count = check_vias(layout, top, args.def_file)

    for path in args.gds:
        merge(layout, path)
    check_cells(layout, top, args.black_box)

    # Drop what the libraries brought and the top does not call.
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())

    instances = sum(1 for _ in top.each_inst())
    # No time stamps, so that the same layout streams to the same bytes.
    partial = os.path.splitext(args.out)[0] + ".partial.gds"
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(partial, save)
    os.replace(partial, args.out)
    print(f"wrote {args.out}: {layout.cells()} cells, {instances} instances in {args.top}, {via_count} vias of the DEF checked")


if __name__ == "__main__":
    main()
