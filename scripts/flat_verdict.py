#!/usr/bin/env python3

import argparse
import csv
import sys
from pathlib import Path

LEVELS = ("gemm_tile", "gemm_unit")
CORNERS = ("slow", "fast")


class Unreadable(Exception):
    pass


def read_summary(path):
    if not path.exists():
        raise Unreadable(f"no summary {path}, see the logs beside it")
    with path.open(newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"corner", "item", "value", "detail"}:
        raise Unreadable(f"{path} is not a flat timing summary")
    corners = {row["corner"] for row in rows}
    if len(corners) != 1:
        raise Unreadable(f"{path} holds {len(corners)} corners, one expected")
    return corners.pop(), {row["item"]: row for row in rows}


def figure(items, name, path):
    if name not in items:
        raise Unreadable(f"no {name} in {path}")
    try:
        return float(items[name]["value"]), items[name]["detail"]
    except ValueError:
        raise Unreadable(f"{name} in {path} is not a number: {items[name]['value']}")


def wire_faults(items, path):
    faults = []
    for level in LEVELS:
        row = items.get(f"wires_{level}")
        if row is None:
            raise Unreadable(f"{path} does not say how the wires of {level} were read")
        if row["value"] == "none":
            faults.append(f"{level} has no extracted wires ({row['detail']})")
        elif row["value"] == "faults":
            faults.append(f"{level} was extracted with layout faults ({row['detail']})")
        elif row["value"] != "extracted":
            raise Unreadable(f"unknown state of the wires of {level} in {path}: {row['value']}")
    return faults


def judge_timing(paths):
    faults = []
    lines = []
    corners = []
    for path in paths:
        corner, items = read_summary(path)
        corners.append(corner)
        faults += wire_faults(items, path)
        unannotated, _ = figure(items, "unannotated_drivers", path)
        partial, _ = figure(items, "partial_drivers", path)
        lines.append(f"{corner:5} drivers without wires {unannotated:.0f}, with wires in part {partial:.0f}")
        for check in ("setup", "hold"):
            worst, endpoint = figure(items, f"{check}_wns", path)
            total, _ = figure(items, f"{check}_tns", path)
            lines.append(f"{corner:5} {check:5} WNS {worst:9.1f} ps  TNS {total:12.1f} ps  {endpoint}")
            if worst < 0:
                faults.append(f"{check} WNS {worst:.1f} ps at {corner}")
    for line in lines:
        print(line)
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        raise Unreadable(f"no summary of the {' and '.join(missing)} corner")
    # Each corner reads the same wires, so a fault of the wires is named once.
    faults = list(dict.fromkeys(faults))
    if faults:
        print(f"FAIL flat_timing: {'; '.join(faults)}")
        return 1
    print(f"PASS flat_timing: setup and hold slack not negative at {', '.join(corners)}")
    return 0


def judge_clock(path, insertion_limit, skew_limit, srams):
    corner, items = read_summary(path)
    insertion, insertion_pin = figure(items, "insertion", path)
    latest, latest_pin = figure(items, "sink_latest", path)
    earliest, earliest_pin = figure(items, "sink_earliest", path)
    pins, pins_detail = figure(items, "clock_pins", path)
    sram_pins, _ = figure(items, "sram_clock_pins", path)
    skew = latest - earliest
    print(f"clock pins     {int(pins)} ({pins_detail})")
    print(f"insertion      {insertion:7.1f} ps  {insertion_pin}")
    print(f"latest sink    {latest:7.1f} ps  {latest_pin}")
    print(f"earliest sink  {earliest:7.1f} ps  {earliest_pin}")
    summary = f"insertion {insertion:.1f} ps (limit {insertion_limit:g}), skew {skew:.1f} ps (limit {skew_limit:g}) at {corner}"
    faults = wire_faults(items, path)
    if sram_pins != srams:
        faults.append(f"{sram_pins:.0f} of {srams} SRAM clock pins timed")
    if faults or insertion > insertion_limit or skew > skew_limit:
        print(f"FAIL flat_clock: {'; '.join([summary] + faults)}")
        return 1
    print(f"PASS flat_clock: {summary}, SRAM clock pins included")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("summaries", type=Path, nargs="+", help="CORNER.tsv of each corner")
    clock = commands.add_parser("clock")
    clock.add_argument("summary", type=Path, help="slow.tsv")
    clock.add_argument("--insertion", type=float, default=640.0, help="ps")
    clock.add_argument("--skew", type=float, default=120.0, help="ps")
    clock.add_argument("--srams", type=int, default=20, help="SRAM clock pins that must be timed")
    arguments = parser.parse_args()

    name = f"flat_{arguments.command}"
    try:
        if arguments.command == "timing":
            return judge_timing(arguments.summaries)
        return judge_clock(arguments.summary, arguments.insertion, arguments.skew, arguments.srams)
    except Unreadable as reason:
        print(f"FAIL {name}: {reason}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
