#!/usr/bin/env python3

import argparse
import subprocess
import sys
from pathlib import Path


def listed(pending, key):
    if not pending.exists():
        return None
    for line in pending.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1] if len(fields) > 1 else ""
    return None


def main():
    words = sys.argv[1:]
    if "--" not in words:
        print("FAIL pending_gate: usage: pending_gate.py KEY [--pending FILE] -- COMMAND")
        return 1
    split = words.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("key", help="the check's key in the pending list, without a colon")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    arguments = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        print(f"FAIL {arguments.key}: no command to run")
        return 1

    status = subprocess.call(command)
    reason = listed(arguments.pending, arguments.key)

    # Placement moves the figures of some checks by tens of picoseconds from run to
    # run, so a listed check that passes is reported for its row to be removed, and
    # does not fail.
    if status == 0 and reason is not None:
        print(f"NOTE {arguments.key}: passes, so its row in {arguments.pending} can go")
        return 0
    if status != 0 and reason is not None:
        print(f"OPEN {arguments.key}: {reason}")
        return 0
    return status


if __name__ == "__main__":
    sys.exit(main())
