#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def pending_rows(path):
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def router_violations(report):
    return sum(1 for line in report.read_text().splitlines() if line.startswith("violation type:"))


def unrouted_nets(def_file):
    unrouted = []
    section = False
    entry = []
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                name = text.split()[1]
                head = text.split("+", 1)[0]
                pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
                if pins >= 2 and not re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", text):
                    unrouted.append(name)
    if not section:
        raise ValueError(f"no NETS section in {def_file}")
    return unrouted


def summary_figures(summary):
    figures = {}
    for line in summary.read_text().splitlines():
        words = line.split()
        for key, value in zip(words[::2], words[1::2]):
            figures[key] = float(value)
    for key in ("wns", "hold_wns"):
        if key not in figures:
            raise ValueError(f"no {key} in {summary}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--folder", type=Path, required=True, help="the level's flow folder")
    parser.add_argument("--stage", default="12_droute")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    arguments = parser.parse_args()

    level = arguments.level
    folder = arguments.folder
    try:
        violations = router_violations(folder / "reports" / f"{arguments.stage}.drc.rpt")
        unrouted = unrouted_nets(folder / f"{arguments.stage}.def")
        figures = summary_figures(folder / "reports" / f"{arguments.stage}.summary")
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL route_gate {level}: {error}")
        return 1

    measures = [
        ("route_drc", violations == 0, f"{violations} router violations"),
        ("route_open", not unrouted, f"{len(unrouted)} unrouted nets" + (f" ({', '.join(unrouted[:3])})" if unrouted else "")),
        ("route_setup", figures["wns"] >= 0, f"setup WNS {figures['wns']:.1f} ps"),
        ("route_hold", figures["hold_wns"] >= 0, f"hold WNS {figures['hold_wns']:.1f} ps"),
    ]
    rows = pending_rows(arguments.pending)
    failed = False
    for key, met, figure in measures:
        row = f"{key}_{level}"
        if met and row in rows:
            print(f"NOTE {row}: {figure}, so its row in {arguments.pending} can go")
        elif met:
            print(f"pass  {row}: {figure}")
        elif row in rows:
            print(f"OPEN  {row}: {figure} ({rows[row]})")
        else:
            print(f"FAIL  {row}: {figure}, not listed in {arguments.pending}")
            failed = True
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} route_gate {level}: {', '.join(figure for _, _, figure in measures)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
