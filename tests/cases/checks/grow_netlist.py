#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# Bad input for the floorplan's fit check: the synthesized netlist with extra cells that no frozen
# core of the plan's size can hold at its utilization.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--cell", default="sg13g2_nand2_1")
parser.add_argument("--count", type=int, default=20000)
args = parser.parse_args()

text = Path(args.netlist).read_text()
end = text.rindex("endmodule")
extra = "".join(f"  {args.cell} grown_{index} ();\n" for index in range(args.count))
if not re.search(rf"^\s*{args.cell}\s", text, re.M):
    raise SystemExit(f"grow_netlist: {args.cell} is not used in {args.netlist}")
Path(args.out).write_text(text[:end] + extra + text[end:])
