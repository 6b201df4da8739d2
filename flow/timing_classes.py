#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

# CLASSES
# The first rule that matches an endpoint's worst path names its class. Start and end are full pin or
# port names as the timer gives them.
PORTS_IN = r"^(in_data|in_valid|in_line_start|in_frame_start|paddr|psel|penable|pwrite|pwdata|test_mode|scan_en|scan_in|bist_\w+)(\[\d+\])?$"
PORTS_OUT = r"^(out_\w+|prdata|pready|pslverr|scan_out|bist_dout)(\[\d+\])?$"
RULES = [
    ("crossings and clk-pclk bound", lambda group, start, end: group == "path delay"),
    ("reset recovery", lambda group, start, end: group == "asynchronous"),
    ("clock-gate enables", lambda group, start, end: re.search(r"_gate\.u_cell/GATE$|/GATE$", end)),
    ("input ports", lambda group, start, end: re.match(PORTS_IN, start)),
    ("output ports", lambda group, start, end: re.match(PORTS_OUT, end)),
    ("SRAM clock-to-output", lambda group, start, end: "u_macro/" in start),
    ("SRAM address and data", lambda group, start, end: "u_macro/" in end),
    ("cube-root table and interpolation", lambda group, start, end: re.match(r"u_lab_[hv]\.u_[xyz]_root\.", end)),
    ("Lab matrix", lambda group, start, end: re.match(r"u_lab_[hv]\.", end)),
    ("homogeneity counts", lambda group, start, end: re.match(r"u_(homogeneity|count_buffer|direction)\.", end)),
    ("median", lambda group, start, end: re.match(r"u_median\.", end)),
    ("candidates and interpolation", lambda group, start, end: re.match(r"u_(candidate_[hv]|interpolation)\.", end)),
    ("other core logic", lambda group, start, end: True),
]
BINS = [-1.0, -0.5, -0.25, 0.0, 0.25, 0.5, 1.0, 2.0]


def bin_label(low, high):
    if low is None:
        return f"< {high:+.2f}"
    if high is None:
        return f">= {low:+.2f}"
    return f"{low:+.2f} .. {high:+.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="tab-separated table from flow/timing_classes.tcl")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--near", type=float, default=0.05, help="share of the period counted as near, 0.05 = 5%%")
    args = parser.parse_args()

    rows = []
    with open(args.table) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                rows.append((float(row["slack"]), row["group"], row["startpoint"], row["endpoint"]))
            except (KeyError, TypeError, ValueError):
                print(f"timing_classes: unreadable row {row}", file=sys.stderr)
                return 1
    if not rows:
        print(f"timing_classes: no endpoint in {args.table}", file=sys.stderr)
        return 1

    classes = defaultdict(list)
    for slack, group, start, end in rows:
        name = next(name for name, rule in RULES if rule(group, start, end))
        classes[name].append((slack, start, end))

    near = args.near * args.period
    edges = [None] + BINS + [None]
    labels = [bin_label(edges[i], edges[i + 1]) for i in range(len(edges) - 1)]
    print(f"{len(rows)} setup endpoints at the slow corner, period {args.period} ns; "
          f"near means slack below {near:.3f} ns ({args.near:.0%} of the period)")
    print()
    print(f"{'class':36} {'endpoints':>9} {'worst ns':>9} {'failing':>8} {'near':>6}  worst endpoint")
    order = sorted(classes, key=lambda name: min(s for s, _, _ in classes[name]))
    for name in order:
        entries = sorted(classes[name])
        worst = entries[0]
        failing = sum(1 for s, _, _ in entries if s < 0)
        close = sum(1 for s, _, _ in entries if s < near)
        print(f"{name:36} {len(entries):9d} {worst[0]:9.3f} {failing:8d} {close:6d}  {worst[2]} (from {worst[1]})")
    print()
    print("slack histogram, endpoints per class and bin (ns)")
    print(f"{'class':36} " + " ".join(f"{label:>14}" for label in labels))
    for name in order:
        counts = [0] * len(labels)
        for slack, _, _ in classes[name]:
            for index in range(len(labels)):
                low, high = edges[index], edges[index + 1]
                if (low is None or slack >= low) and (high is None or slack < high):
                    counts[index] += 1
                    break
        print(f"{name:36} " + " ".join(f"{count:14d}" for count in counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
