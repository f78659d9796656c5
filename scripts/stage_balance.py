#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

STAGES = ["F1", "F2", "T1", "T2", "A1", "A2", "A3"]
COLUMNS = ["level", "stage", "endpoints", "slack", "arrival", "required",
           "start_clock", "end_clock", "startpoint", "endpoint"]
CLOCK = "clk"


class Failure(Exception):
    pass


def read_table(path):
    if not path.exists():
        raise Failure(f"no stage table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path} does not start with the expected header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
        row = dict(zip(COLUMNS, fields))
        if row["stage"] not in STAGES:
            raise Failure(f"{path}:{number}: unknown stage {row['stage']}")
        try:
            row["endpoints"] = int(row["endpoints"])
            row["slack"] = None if row["slack"] == "-" else float(row["slack"])
            row["arrival"] = None if row["arrival"] == "-" else float(row["arrival"])
        except ValueError as error:
            raise Failure(f"{path}:{number}: unparsed figure: {error}") from error
        rows.append(row)
    return rows


def judge(rows, limit):
    worst = {}
    notes = []
    for row in rows:
        if row["slack"] is None:
            if row["endpoints"]:
                notes.append(f"{row['level']} {row['stage']}: {row['endpoints']} endpoints, no timed path")
            continue
        if row["start_clock"] != CLOCK or row["end_clock"] != CLOCK:
            raise Failure(f"{row['level']} {row['stage']}: worst path runs from {row['start_clock']} "
                          f"to {row['end_clock']}, not within {CLOCK}")
        if row["stage"] not in worst or row["slack"] < worst[row["stage"]]["slack"]:
            worst[row["stage"]] = row

    print(f"{'stage':6} {'level':10} {'slack':>7} {'arrival':>8}  endpoint  <-  startpoint")
    for stage in STAGES:
        for row in rows:
            if row["stage"] != stage or row["slack"] is None:
                continue
            mark = "*" if worst.get(stage) is row else " "
            print(f"{stage:5}{mark} {row['level']:10} {row['slack']:7.1f} {row['arrival']:8.1f}  "
                  f"{row['endpoint']}  <-  {row['startpoint']}")
    for note in notes:
        print(f"note: {note}")

    missing = [stage for stage in STAGES if stage not in worst]
    if missing:
        raise Failure(f"no timed path for stage {', '.join(missing)}")
    critical = min(worst.values(), key=lambda row: row["slack"])
    loosest = max(worst.values(), key=lambda row: row["slack"])
    spread = loosest["slack"] - critical["slack"]
    summary = (f"spread {spread:.1f} ps between {critical['stage']} (slack {critical['slack']:.1f}) "
               f"and {loosest['stage']} (slack {loosest['slack']:.1f}), limit {limit:.0f} ps")
    return spread <= limit, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", type=Path, help="stage tables of the levels, as stage_paths.tcl writes them")
    parser.add_argument("--limit", type=float, default=100.0, help="allowed slack spread between stages, ps")
    arguments = parser.parse_args()
    # A missing table still lets the other level's rows be printed before the verdict.
    rows = []
    problems = []
    for path in arguments.tables:
        try:
            rows.extend(read_table(path))
        except Failure as failure:
            problems.append(str(failure))
    try:
        passed, summary = judge(rows, arguments.limit)
    except Failure as failure:
        problems.append(str(failure))
    if problems:
        print(f"FAIL stage_balance: {'; '.join(problems)}")
        return 1
    print(f"{'PASS' if passed else 'FAIL'} stage_balance: {summary}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
