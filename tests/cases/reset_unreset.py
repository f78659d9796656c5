#!/usr/bin/env python3

import shutil
import sys
from pathlib import Path

# RTL COPY WITH THE RESULT VALID LEFT UNRESET
target = Path(sys.argv[1])
if target.exists():
    shutil.rmtree(target)
shutil.copytree("rtl", target)
drain = target / "gemm_drain.sv"
text = drain.read_text()
reset = "    if (!rst_n) begin\n      res_valid_q <= 1'b0;\n"
if text.count(reset) != 1:
    sys.exit(f"the reset of res_valid_q in {drain} is not where this case expects it")
drain.write_text(text.replace(reset, "    if (!rst_n) begin\n"))
print(f"wrote {target} with res_valid_q unreset")
