#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# CLASSES
# Cells are told apart by their master and by the instance names that synthesis, scan, the tree builder
# and repair give them. The total is the standard-cell area that sign-off reports, so fill, decap and
# tap cells are left out as the utilization check leaves them out.
EXCLUDED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
CLASSES = (
    ("scan flop", lambda name, master: re.match(r"sg13g2_s?(df|dl[lh])", master)),
    ("clock gate", lambda name, master: re.match(r"sg13g2_s?lgcp", master)),
    ("clock tree", lambda name, master: name.startswith(("clkbuf_", "clkload"))),
    ("hold buffer", lambda name, master: name.startswith("hold")),
    ("port buffer", lambda name, master: re.match(r"(input|output|port_buffer)\d", name)),
    ("read branch buffer", lambda name, master: name.startswith("read_branch_buffer")),
    ("repair buffer", lambda name, master: re.match(
        r"(rebuffer|split|fanout|max_length|max_cap|load_slew|wire|clone|place)\d", name)),
    ("spare", lambda name, master: name.startswith("spare")),
    ("tie and antenna", lambda name, master: re.match(r"sg13g2_(tie|antenna)", master)),
    ("logic", lambda name, master: True),
)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)", re.M)


def read_lefs(paths):
    sizes, excluded = {}, set()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
            if kind and (kind.group(1).strip() in EXCLUDED_CLASSES or kind.group(1).startswith("BLOCK")):
                excluded.add(name)
    return sizes, excluded


def breakdown(def_file, sizes, excluded):
    text = Path(def_file).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"area breakdown: no COMPONENTS section in {def_file}")
    totals = {name: [0, 0.0] for name, _ in CLASSES}
    for name, master in COMPONENT.findall(section.group(1)):
        if master not in sizes:
            raise SystemExit(f"area breakdown: {master} of {name} is in no LEF")
        if master in excluded:
            continue
        name = name.replace("\\", "")
        kind = next(label for label, test in CLASSES if test(name, master))
        totals[kind][0] += 1
        totals[kind][1] += sizes[master]
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--label", default="this layout")
    parser.add_argument("--before", help="DEF of the layout to compare with")
    parser.add_argument("--before-label", default="before")
    args = parser.parse_args()

    sizes, excluded = read_lefs(args.lef)
    after = breakdown(args.def_file, sizes, excluded)
    before = breakdown(args.before, sizes, excluded) if args.before else None

    header = ["class"]
    if before:
        header += [f"{args.before_label} cells", f"{args.before_label} um2"]
    header += [f"{args.label} cells", f"{args.label} um2"]
    if before:
        header += ["change um2"]
    rows = []
    for kind, _ in CLASSES:
        row = [kind]
        if before:
            row += [before[kind][0], f"{before[kind][1]:.0f}"]
        row += [after[kind][0], f"{after[kind][1]:.0f}"]
        if before:
            row += [f"{after[kind][1] - before[kind][1]:+.0f}"]
        rows.append(row)
    total = ["total"]
    if before:
        total += [sum(v[0] for v in before.values()), f"{sum(v[1] for v in before.values()):.0f}"]
    total += [sum(v[0] for v in after.values()), f"{sum(v[1] for v in after.values()):.0f}"]
    if before:
        total += [f"{sum(v[1] for v in after.values()) - sum(v[1] for v in before.values()):+.0f}"]
    rows.append(total)

    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
