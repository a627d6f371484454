#!/usr/bin/env python3
# Abstract with its first obstruction grown 23 nm past the north edge

import re
import sys

source, grown = sys.argv[1], sys.argv[2]
text = open(source).read()
size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
obstruction = re.search(r"^  OBS\n", text, re.M)
if not size or not obstruction:
    sys.exit(f"grow_obstruction: no size or no obstructions in {source}")
height = float(size.group(2))

# Move the top edge of the first rectangle after OBS past the outline
rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
match = rect.search(text, obstruction.end())
if not match:
    sys.exit(f"grow_obstruction: no obstruction rectangle in {source}")
x0, y0, x1, _ = match.groups()
moved = f"RECT {x0} {y0} {x1} {height + 0.023:.3f} ;"
open(grown, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"grow_obstruction: {grown} has an obstruction to y = {height + 0.023:.3f} um, past the outline at {height:.3f} um")
