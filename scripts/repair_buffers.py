#!/usr/bin/env python3

import argparse
import csv
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ["instance", "class", "master", "area_um2", "x_um", "y_um", "region", "fanout", "length_um",
           "routed", "source", "sinks"]
CLASSES = ["port_in", "port_out", "port_eco", "length", "slew", "setup", "slew_eco", "hold", "tree", "synthesis"]
REGIONS = ["south_strip", "north_strip", "spine", "tile_channel", "die_edge", "core"]


class Failure(Exception):
    pass


def read_rows(path):
    if not path.exists():
        raise Failure(f"no table {path}")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise Failure(f"{path} does not start with the expected header")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if row["class"] not in CLASSES or row["region"] not in REGIONS:
            raise Failure(f"{path}:{number}: unknown class or region in {row['instance']}")
        try:
            row["area"] = float(row["area_um2"])
            row["length"] = float(row["length_um"])
            row["fanout"] = int(row["fanout"])
        except ValueError as error:
            raise Failure(f"{path}:{number}: unparsed figure: {error}") from error
    if not rows:
        raise Failure(f"{path} lists no buffer")
    return rows


# Kind of net by the register pins at the end of its repeaters: the scan enable and the
# reset trees, scan links that reach only SI pins, and data.
def kind(row):
    pins = {sink.split(":")[1] for sink in row["sinks"].split(",") if ":" in sink}
    others = [sink for sink in row["sinks"].split(",") if sink and ":" not in sink]
    if "SE" in pins:
        return "scan_en"
    if pins & {"RESETN", "SETN"}:
        return "reset"
    if pins == {"SI"} and not others:
        return "scan_link"
    return "data"


KINDS = ["data", "scan_link", "scan_en", "reset"]


def route(row):
    sinks = sorted({sink.split(":")[0] for sink in row["sinks"].split(",") if sink})
    shown = ",".join(sinks[:3]) + (",..." if len(sinks) > 3 else "")
    return f"{row['source']} > {shown or '-'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=Path, help="one row a buffer, as repair_buffers.tcl writes it")
    parser.add_argument("--routes", type=int, default=6, help="module routes shown for each class")
    arguments = parser.parse_args()
    try:
        rows = read_rows(arguments.table)
    except Failure as error:
        print(f"FAIL repair_buffers: {error}")
        return 1

    by_class = defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    regions = [region for region in REGIONS if any(row["region"] == region for row in rows)]

    # CLASSES
    header = f"{'class':10} {'cells':>7} {'um2':>8} {'len med':>8} {'len p90':>8} {'fanout':>6}  " + \
        " ".join(f"{region:>12}" for region in regions)
    print(header)
    for name in CLASSES:
        members = by_class.get(name)
        if not members:
            continue
        lengths = sorted(row["length"] for row in members)
        where = Counter(row["region"] for row in members)
        print(f"{name:10} {len(members):7d} {sum(row['area'] for row in members):8.1f} "
              f"{statistics.median(lengths):8.1f} {lengths[int(0.9 * (len(lengths) - 1))]:8.1f} "
              f"{statistics.mean(row['fanout'] for row in members):6.1f}  "
              + " ".join(f"{100.0 * where[region] / len(members):11.1f}%" for region in regions))
    print(f"{'all':10} {len(rows):7d} {sum(row['area'] for row in rows):8.1f}")

    # NET KINDS
    print()
    print(f"{'class':10} " + " ".join(f"{name:>10}" for name in KINDS) + "   median length by kind (um)")
    for name in CLASSES:
        members = by_class.get(name)
        if not members:
            continue
        kinds = defaultdict(list)
        for row in members:
            kinds[kind(row)].append(row["length"])
        print(f"{name:10} " + " ".join(f"{len(kinds[item]):10d}" for item in KINDS) + "   "
              + " ".join(f"{statistics.median(kinds[item]):6.1f}" if kinds[item] else "     -" for item in KINDS))

    # MODULE ROUTES
    print()
    print("module routes (source > sinks, through repeaters); a register sink names its pin")
    for name in CLASSES:
        members = by_class.get(name)
        if not members:
            continue
        routes = Counter(route(row) for row in members)
        pins = Counter(pin.split(":")[1] for row in members for pin in row["sinks"].split(",") if ":" in pin)
        print(f"{name}: {len(members)} cells; register pins reached {dict(pins.most_common(4))}")
        for text, count in routes.most_common(arguments.routes):
            lengths = [row["length"] for row in members if route(row) == text]
            print(f"  {count:6d}  {text}  (median {statistics.median(lengths):.1f} um)")
    print(f"DONE repair_buffers {arguments.table}: {len(rows)} buffers and inverters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
