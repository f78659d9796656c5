#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def worst_drop(folder, level):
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
    try:
        percent = float(check["figures"]["ir_drop_pct"]["value"])
        millivolts = float(check["figures"]["ir_drop_mv"]["value"])
    except (KeyError, TypeError, ValueError):
        raise Unreadable(f"{report} gives no static drop (ir check {check.get('status')})")

    # The items name the net that sets the figure.
    net = "-"
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if match and value and abs(float(value.group(1)) - percent) < 1e-3:
            net = match.group(1)
    return percent, millivolts, net, check.get("status", "-")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile", type=Path, help="sign-off output folder of gemm_tile")
    parser.add_argument("top", type=Path, help="sign-off output folder of gemm_unit")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    arguments = parser.parse_args()

    drops = []
    try:
        for level, folder in (("gemm_tile", arguments.tile), ("gemm_unit", arguments.top)):
            percent, millivolts, net, status = worst_drop(folder, level)
            print(f"{level:10} {percent:7.3f} %  {millivolts:6.2f} mV  {net:4}  ir {status}  {folder}")
            drops.append((level, percent))
    except Unreadable as reason:
        print(f"FAIL ir_sum: {reason}")
        return 1

    total = sum(percent for _, percent in drops)
    parts = " + ".join(f"{percent:.3f} % ({level})" for level, percent in drops)
    if total > arguments.limit:
        print(f"FAIL ir_sum: {parts} = {total:.3f} %, over {arguments.limit:g} %")
        return 1
    print(f"PASS ir_sum: {parts} = {total:.3f} %, limit {arguments.limit:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
