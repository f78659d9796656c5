#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Writes the bad floorplan with 662 more buffers in its rows, which brings its
# utilization to 0.56: inside the former limits of 0.50 to 0.66, below the band.
BUFFERS = 662

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M)[1])
lines = [f"    - band_buffer_{index} BUFx2_ASAP7_75t_R + PLACED ( {540 + (index % 500) * 270} 60000 ) N ;"
         for index in range(BUFFERS)]
text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + BUFFERS} ;")
text = text.replace("END COMPONENTS", "\n".join(lines) + "\nEND COMPONENTS")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
