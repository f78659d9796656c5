#!/usr/bin/env python3
import hashlib
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        print("usage: signoff_inputs.py SIGNOFF_FOLDER FILE...")
        return 2
    folder = Path(sys.argv[1])
    try:
        recorded = json.loads((folder / "report.json").read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  signoff_inputs: no recorded inputs in {folder}: {error}")
        return 1
    failed = 0
    for name in sys.argv[2:]:
        path = Path(name)
        digest = hashlib.sha256(path.read_bytes()).hexdigest() if path.is_file() else None
        if digest is None or recorded.get(name) != digest:
            print(f"FAIL  signoff_inputs: {name} is not the file that the sign-off run in {folder} read")
            failed += 1
        else:
            print(f"pass  signoff_inputs: {name} is the file that the sign-off run in {folder} read")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
