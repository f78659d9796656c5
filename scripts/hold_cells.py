#!/usr/bin/env python3

import argparse
import csv
import statistics
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["cell", "endpoint", "endpoint_group", "pin", "startpoint", "start_group", "slack_ps", "launch_ps",
           "capture_ps", "difference_ps", "start_gate", "end_gate"]


def read_rows(path):
    if not path.exists():
        raise ValueError(f"no table {path}")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path} does not start with the expected header")
        rows = list(reader)
    if not rows:
        raise ValueError(f"{path} lists no hold cell")
    return rows


def endpoint_kind(row):
    if row["pin"] == "-":
        return "untimed"
    if row["pin"] == "SI":
        return "scan in"
    if "/" in row["endpoint"] and row["endpoint_group"].startswith(("u_acc_sram", "u_act_sram", "u_wgt_sram", "u_exp_sram")):
        return "SRAM pin"
    if row["start_gate"] == "port":
        return "input port"
    return "register D"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=Path, help="one row a hold cell, as hold_cells.tcl writes it")
    parser.add_argument("--pairs", type=int, default=12, help="gate pairs shown")
    arguments = parser.parse_args()
    try:
        rows = read_rows(arguments.table)
    except ValueError as error:
        print(f"FAIL hold_cells: {error}")
        return 1

    groups = defaultdict(list)
    for row in rows:
        groups[endpoint_kind(row)].append(row)
    print(f"{'endpoint':12} {'cells':>6} {'endpoints':>9} {'capture - launch (ps) median':>29}")
    for kind, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        differences = [float(row["difference_ps"]) for row in members if row["difference_ps"] != "-"]
        median = f"{statistics.median(differences):.1f}" if differences else "-"
        print(f"{kind:12} {len(members):6d} {len({row['endpoint'] for row in members}):9d} {median:>29}")

    pairs = defaultdict(list)
    for row in rows:
        if row["pin"] != "-":
            pairs[(endpoint_kind(row), row["start_gate"], row["end_gate"])].append(row)
    print()
    print(f"{'cells':>6} {'median ps':>9}  endpoint, launch gate > capture gate")
    for (kind, start, end), members in sorted(pairs.items(), key=lambda item: -len(item[1]))[:arguments.pairs]:
        median = statistics.median(float(row["difference_ps"]) for row in members)
        print(f"{len(members):6d} {median:9.1f}  {kind}, {start} > {end}")
    print(f"DONE hold_cells {arguments.table}: {len(rows)} hold cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
