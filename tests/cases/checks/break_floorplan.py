#!/usr/bin/env python3
import re
import sys

# Two faults for the floorplan check: the first memory of the DEF turns to the other orientation (N and
# FS, R0 and MX in OpenROAD's terms), and the island lab2 moves so that its west edge lies on the centre
# of the nearest upright TopMetal1 strap.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

straps = set()
for match in re.finditer(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", text):
    width, x, y, x_end, y_end = match.groups()
    if x_end in ("*", x) and y_end not in ("*", y):
        straps.add(int(x))
if not straps:
    sys.exit("break_floorplan: no upright TopMetal1 strap in " + source)

memory = re.compile(r"^(\s*- (\S+) RM_IHPSG13_\S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(N|FS)( ;.*)$", re.M)
flipped = None
moved = None
lines = []
for line in text.split("\n"):
    match = memory.match(line)
    if match:
        head, name, x, y, middle, orient, tail = match.groups()
        if flipped is None:
            flipped = name
            orient = "FS" if orient == "N" else "N"
        if re.search(r"(^|\.)u_lab2\.", name):
            strap = min(straps, key=lambda centre: abs(centre - int(x)))
            moved = (name, int(x), strap)
            x = str(strap)
        line = f"{head}{x} {y}{middle}{orient}{tail}"
    lines.append(line)
if flipped is None or moved is None:
    sys.exit(f"break_floorplan: no memory to flip or no lab2 in {source}")
open(target, "w").write("\n".join(lines))
print(f"break_floorplan: {flipped} flipped, {moved[0]} moved from x {moved[1]} to the strap at x {moved[2]}")
