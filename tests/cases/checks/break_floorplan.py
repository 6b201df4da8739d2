#!/usr/bin/env python3
import re
import sys

# The first memory of the DEF turns to the other orientation (N and FS, R0 and MX in OpenROAD's terms),
# so the floorplan check must report that its orientation differs from the plan.
source, target = sys.argv[1], sys.argv[2]
flipped = None
with open(source) as read, open(target, "w") as write:
    for line in read:
        match = re.match(r"(\s*- (\S+) RM_IHPSG13_\S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(N|FS)( ;.*)", line)
        if match and flipped is None:
            flipped = match.group(2)
            line = match.group(1) + ("FS" if match.group(3) == "N" else "N") + match.group(4) + "\n"
        write.write(line)
if flipped is None:
    sys.exit("break_floorplan: no memory in N or FS orientation in " + source)
print(f"break_floorplan: {flipped} flipped")
