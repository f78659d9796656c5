#!/usr/bin/env python3

import re
import sys
from pathlib import Path

# NETLIST COPY WITH ONE CHAIN LINK TIED LOW
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text, count = re.subn(r"\.SI\(([^()]+)\)", ".SI(1'b0)", source.read_text(), count=1)
if count != 1:
    sys.exit(f"no scan input in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"wrote {target} with the first scan input of {source} tied low")
