#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def drops_of(folder, level):
    report = folder / "report.json"
    if not folder.is_dir():
        raise Unreadable(f"no sign-off folder {folder} for {level}")
    if not report.exists():
        raise Unreadable(f"no report.json in {folder}")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{report} is not JSON ({error})")
    if data.get("top") != level:
        raise Unreadable(f"{report} is a run of {data.get('top')}, not of {level}")

    check = data.get("checks", {}).get("ir")
    if check is None:
        raise Unreadable(f"{report} has no ir check")

    drops = {}
    for item in check.get("items", []):
        name = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if name and not value:
            raise Unreadable(f"{report}: no drop in item {item.get('name')} ({item.get('text')})")
        if name:
            drops[name.group(1)] = float(value.group(1))
    if not drops:
        raise Unreadable(f"{report} gives no static drop (ir check {check.get('status')})")

    # A net fed over its own pins reads the drop as if the level above had none, so
    # every net must have been read at the feed points of power.sources.
    notes = " ".join(check.get("notes", []))
    for net in drops:
        if not re.search(rf"\b{re.escape(net)} at the \d+ points of power\.sources", notes):
            raise Unreadable(f"{report} reads {net} with ideal supply pins, not at power.sources")
    return drops, check.get("status", "-")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile", type=Path, help="sign-off output folder of gemm_tile")
    parser.add_argument("top", type=Path, help="sign-off output folder of gemm_unit")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply on each rail")
    arguments = parser.parse_args()

    levels = {}
    try:
        for level, folder in (("gemm_tile", arguments.tile), ("gemm_unit", arguments.top)):
            drops, status = drops_of(folder, level)
            nets = "  ".join(f"{net} {percent:.3f} %" for net, percent in sorted(drops.items()))
            print(f"{level:10} {nets}  ir {status}  {folder}")
            levels[level] = drops
    except Unreadable as reason:
        print(f"FAIL ir_sum: {reason}")
        return 1

    # SUM BY RAIL
    tile, top = levels["gemm_tile"], levels["gemm_unit"]
    if set(tile) != set(top):
        print(f"FAIL ir_sum: the levels read different nets ({sorted(tile)} and {sorted(top)})")
        return 1
    sums = {net: tile[net] + top[net] for net in tile}
    worst = max(sums, key=sums.get)
    parts = f"{tile[worst]:.3f} % (gemm_tile) + {top[worst]:.3f} % (gemm_unit)"
    if sums[worst] > arguments.limit:
        print(f"FAIL ir_sum: {worst} {parts} = {sums[worst]:.3f} %, over {arguments.limit:g} %")
        return 1
    print(f"PASS ir_sum: {worst} {parts} = {sums[worst]:.3f} %, limit {arguments.limit:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
