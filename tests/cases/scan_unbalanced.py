#!/usr/bin/env python3

import sys
from pathlib import Path

# CHAIN TABLE WITH HALF OF CHAIN 0 MOVED ONTO CHAIN 1
source, target = Path(sys.argv[1]), Path(sys.argv[2])
header, *rows = source.read_text().splitlines()
rows = [row.split("\t") for row in rows]
first = [row for row in rows if row[0] == "0" and row[3] == "flop"]
second = [row for row in rows if row[0] == "1"]
if len(first) < 2 or not second:
    sys.exit(f"{source} lacks chains 0 and 1 with flops")
moved = first[:len(first) // 2]
for row in moved:
    row[0:3] = second[0][0:3]
kept = [row for row in rows if row not in moved]
insert = kept.index(second[0])
table = kept[:insert] + moved + kept[insert:]
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("\n".join([header] + ["\t".join(row) for row in table]) + "\n")
print(f"wrote {target} with {len(moved)} flops of chain 0 moved onto chain 1")
