#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "capture")
GROUPS = (
    ("clocks", r"clk|pclk"),
    ("pixel input", r"in_(data\[\d+\]|valid|line_start|frame_start)"),
    ("RGB output", r"out_\w+(\[\d+\])?"),
    ("APB input", r"(paddr|pwdata)\[\d+\]|psel|penable|pwrite"),
    ("APB output", r"prdata\[\d+\]|pready|pslverr"),
    ("resets", r"rst_n|presetn"),
    ("scan input", r"scan_in\[\d+\]"),
    ("scan output", r"scan_out\[\d+\]"),
    ("test controls", r"test_mode|scan_en"),
    ("BIST input", r"bist_(en|sel|men|wen|ren|addr|din|mask)(\[\d+\])?"),
    ("BIST output", r"bist_dout\[\d+\]"),
)
# A timing model folds the block's clock latency into every arc, so a path that sign-off bounds with
# set_max_delay -ignore_clock_latency cannot be timed through it. These port checks are shown apart.
LATENCY_FREE = {
    "rst_n": MODES,
    "presetn": MODES,
    "scan_in[0]": ("func", "capture"),  # budgeted against clk, and shifts into pclk flops first
}
# Sign-off's late paths (setup, recovery, output and latch setup) and early ones (hold, removal, output hold)
CHECKS = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    raise Unreadable(f"port {port} is in no group")


def signoff_table(path):
    """Sign-off's ports, and the worst setup and hold slack of the paths that start or end at each."""
    ports, rows = set(), []
    with open(path) as stream:
        for number, fields in enumerate(csv.reader(stream, delimiter="\t"), 1):
            if fields and fields[0] == "port":
                ports.add(fields[1])
            elif fields and fields[0] == "slack":
                if len(fields) < 7 or fields[1] not in CHECKS:
                    raise Unreadable(f"{path}:{number} is a slack line that cannot be read")
                rows.append((CHECKS[fields[1]], float(fields[4]), fields[5], fields[6]))
    if not ports:
        raise Unreadable(f"{path} lists no port")
    slacks = {}
    for check, slack, endpoint, startpoint in rows:
        for pin in (endpoint, startpoint):
            if pin in ports:
                key = (pin, check)
                slacks[key] = min(slack, slacks.get(key, slack))
    return ports, slacks


def top_table(path):
    """The Liberty that the read-back linked, and each port's direction and slacks through the views."""
    with open(path) as stream:
        first = stream.readline().split()
        if first[:2] != ["#", "liberty"] or len(first) != 3:
            raise Unreadable(f"{path} does not name the Liberty that was read")
        slacks, directions = {}, {}
        for row in csv.DictReader(stream, delimiter="\t"):
            directions[row["port"]] = row["direction"]
            for check in CHECKS.values():
                if row[f"{check}_slack"] != "-":
                    slacks[(row["port"], check)] = float(row[f"{check}_slack"])
    return first[2], slacks, directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", type=Path, required=True, help="sign-off's timing folder")
    parser.add_argument("--results", type=Path, required=True, help="the read-back tables")
    parser.add_argument("--mode-view", action="append", default=[], metavar="MODE_CORNER",
                        help="a mode and corner read through the mode's own Liberty, such as shift_slow")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="how much more slack the views may show than sign-off, in ns")
    args = parser.parse_args()

    for view in args.mode_view:
        mode, _, corner = view.partition("_")
        if mode not in MODES or corner not in CORNERS:
            print(f"read-back: FAIL, cannot run: {view} names no mode and corner")
            return 2

    rows, summary, optimistic, apart, missing = [], [], [], [], []
    try:
        for mode in MODES:
            for corner, folder in CORNERS.items():
                top_path = args.results / f"{mode}_{corner}.tsv"
                signoff_path = args.reference / mode / folder / "sta.tsv"
                for path in (top_path, signoff_path):
                    if not path.is_file():
                        raise Unreadable(f"{path} is missing")
                library, top, directions = top_table(top_path)
                own_view = f"{mode}_{corner}" in args.mode_view
                expected = f"fdms_{mode}_{corner}" if own_view else f"fdms_{corner}"
                if library != expected:
                    raise Unreadable(f"{top_path} was read through {library}, not {expected}")
                ports, signoff = signoff_table(signoff_path)
                if ports != set(directions):
                    raise Unreadable(f"sign-off and the top differ in ports: sign-off only "
                                     f"{sorted(ports - set(directions))}, top only {sorted(set(directions) - ports)}")
                counts = {"compared": 0, "no arc": 0, "views only": 0}
                worst = None
                for group, _ in GROUPS:
                    group_ports = [port for port in directions if group_of(port) == group]
                    for check in CHECKS.values():
                        both, only_signoff, only_views = [], [], []
                        for port in group_ports:
                            key = (port, check)
                            if key not in signoff:
                                if key in top:
                                    only_views.append(port)
                            elif key not in top:
                                only_signoff.append(port)
                            elif mode in LATENCY_FREE.get(port, ()):
                                apart.append((mode, corner, port, check, signoff[key], top[key]))
                            else:
                                both.append(port)
                        if not both and not only_signoff and not only_views:
                            continue
                        differences = [top[(port, check)] - signoff[(port, check)] for port in both]
                        theirs = [signoff[(port, check)] for port in both + only_signoff]
                        rows.append((mode, corner, group, check, len(both), len(only_signoff), len(only_views),
                                     min(theirs) if theirs else None,
                                     min(top[(port, check)] for port in both) if both else None,
                                     min(differences) if differences else None,
                                     max(differences) if differences else None))
                        for port, difference in zip(both, differences):
                            if difference > args.tolerance:
                                optimistic.append((mode, corner, port, check, signoff[(port, check)],
                                                   top[(port, check)]))
                        if differences:
                            worst = max(differences) if worst is None else max(worst, max(differences))
                        missing += [(mode, corner, port, check, own_view) for port in only_signoff]
                        counts["compared"] += len(both)
                        counts["no arc"] += len(only_signoff)
                        counts["views only"] += len(only_views)
                summary.append((mode, corner, library, counts, worst))
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"read-back: FAIL, cannot run: {error}")
        return 2

    if not any(row[4] for row in rows):
        print("read-back: FAIL, cannot run: no port check is timed both by sign-off and through the views")
        return 2

    def show(value):
        return "-" if value is None else f"{value:+.3f}"

    print("Port checks that both sign-off and the views time, worst slack and views minus sign-off (ns)")
    print("mode     corner  group          check  compared  no arc  views only  sign-off  views   "
          "difference (min, max)")
    for mode, corner, group, check, both, only, views_only, theirs, ours, low, high in rows:
        print(f"{mode:8} {corner:7} {group:14} {check:6} {both:8}  {only:6}  {views_only:10}  {show(theirs):>8}  "
              f"{show(ours):>6}  {show(low)}, {show(high)}")
    print()
    print("Port checks under set_max_delay -ignore_clock_latency, not judged (ns)")
    for mode, corner, port, check, theirs, ours in apart:
        print(f"{mode:8} {corner:7} {port:12} {check:6} sign-off {theirs:+.3f}  views {ours:+.3f}")
    print()
    print("Port checks timed by sign-off with no arc in the views")
    for mode, corner, port, check, _ in missing:
        print(f"{mode:8} {corner:7} {port:14} {check}")
    print()
    print("Port checks with more slack through the views than at sign-off, over the tolerance (ns)")
    for mode, corner, port, check, theirs, ours in optimistic:
        print(f"{mode:8} {corner:7} {port:14} {check:6} sign-off {theirs:+.3f}  views {ours:+.3f}")
    print()

    # A mode's own Liberty must carry an arc for every port check that sign-off times in that mode.
    uncovered = [entry for entry in missing if entry[4]]
    print("Summary by mode and corner")
    print("mode     corner  Liberty            compared  no arc  views only  largest views minus sign-off (ns)")
    for mode, corner, library, counts, worst in summary:
        print(f"{mode:8} {corner:7} {library:17} {counts['compared']:9}  {counts['no arc']:6}  "
              f"{counts['views only']:10}  {show(worst)}")
    print(f"read-back: {len(missing)} port checks timed by sign-off have no arc in the views, "
          f"{len(uncovered)} of them through a mode's own Liberty")
    verdict = "FAIL" if optimistic or uncovered else "PASS"
    verdict_line = (f"read-back: {verdict}, {len(optimistic)} port checks show more than {args.tolerance:.3f} ns "
                    f"more slack through the views than at sign-off")
    if uncovered:
        verdict_line += f", and {len(uncovered)} with no arc in their mode's own Liberty"
    print(verdict_line)
    return 1 if optimistic or uncovered else 0


if __name__ == "__main__":
    sys.exit(main())
