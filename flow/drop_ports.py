#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A dropped output becomes a plain wire, so the cells that drive it stay in the netlist.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
header = re.search(rf"module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
missing = [port for port in args.port if port not in ports]
if missing:
    sys.exit(f"drop_ports: {args.top} has no port {', '.join(missing)}")
kept = ", ".join(port for port in ports if port not in args.port)
text = text[:header.start(1)] + kept + text[header.end(1):]

for port in args.port:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port}")
Path(args.output).write_text(text)
