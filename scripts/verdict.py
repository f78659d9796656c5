#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="check name that the verdict line carries")
    parser.add_argument("log", type=Path)
    parser.add_argument("status", type=int, help="exit status of the tool run")
    parser.add_argument("--show", default=None, help="also print log lines that match this pattern")
    arguments = parser.parse_args()

    if not arguments.log.exists():
        print(f"FAIL {arguments.name}: no log {arguments.log}")
        return 1
    lines = arguments.log.read_text(errors="replace").splitlines()
    if arguments.show:
        for line in lines:
            if re.search(arguments.show, line):
                print(line)

    verdicts = [line for line in lines if re.match(rf"(PASS|FAIL) {re.escape(arguments.name)}\b", line)]
    for line in verdicts:
        if line.startswith("FAIL"):
            print(line)
    failed = [line for line in verdicts if line.startswith("FAIL")]
    passed = [line for line in verdicts if line.startswith("PASS")]

    # A run without its verdict line has not been judged, whatever it returned.
    if failed:
        return 1
    if not passed:
        for line in lines[-12:]:
            print(f"  {line}")
        print(f"FAIL {arguments.name}: no verdict in {arguments.log} (exit {arguments.status})")
        return 1
    if arguments.status != 0:
        print(f"FAIL {arguments.name}: the run exited {arguments.status} after its verdict ({arguments.log})")
        return 1
    print(passed[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
