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
SETUP_KINDS = {"setup", "recovery", "output setup"}
HOLD_KINDS = {"hold", "removal", "output hold"}


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    raise ValueError(f"port {port} is in no group")


def signoff_slacks(path, ports):
    """Worst setup and hold slack of the paths that start or end at each port, from sign-off's table."""
    slacks = {}
    with open(path) as stream:
        for fields in csv.reader(stream, delimiter="\t"):
            if not fields or fields[0] != "slack" or len(fields) < 7:
                continue
            kind, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
            check = "setup" if kind in SETUP_KINDS else "hold" if kind in HOLD_KINDS else None
            if check is None:
                continue
            for pin in (endpoint, startpoint):
                if pin in ports:
                    key = (pin, check)
                    slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def top_slacks(path):
    slacks, directions = {}, {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            directions[row["port"]] = row["direction"]
            for check in ("setup", "hold"):
                if row[f"{check}_slack"] != "-":
                    slacks[(row["port"], check)] = float(row[f"{check}_slack"])
    return slacks, directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", type=Path, required=True, help="sign-off's timing folder")
    parser.add_argument("--results", type=Path, required=True, help="the read-back tables")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="how much more slack the views may show than sign-off, in ns")
    args = parser.parse_args()

    rows, optimistic, apart, missing = [], [], [], []
    for mode in MODES:
        for corner, folder in CORNERS.items():
            top_path = args.results / f"{mode}_{corner}.tsv"
            signoff_path = args.reference / mode / folder / "sta.tsv"
            for path in (top_path, signoff_path):
                if not path.is_file():
                    print(f"read-back: FAIL, cannot run: {path} is missing")
                    return 2
            top, directions = top_slacks(top_path)
            signoff = signoff_slacks(signoff_path, set(directions))
            for group, _ in GROUPS:
                ports = [port for port in directions if group_of(port) == group]
                for check in ("setup", "hold"):
                    both, only_signoff = [], []
                    for port in ports:
                        key = (port, check)
                        if key not in signoff:
                            continue
                        if key not in top:
                            only_signoff.append(port)
                        elif mode in LATENCY_FREE.get(port, ()):
                            apart.append((mode, corner, port, check, signoff[key], top[key]))
                        else:
                            both.append(port)
                    if not both and not only_signoff:
                        continue
                    differences = [top[(port, check)] - signoff[(port, check)] for port in both]
                    rows.append((mode, corner, group, check, len(both), len(only_signoff),
                                 min(signoff[(port, check)] for port in both + only_signoff),
                                 min(top[(port, check)] for port in both) if both else None,
                                 min(differences) if differences else None,
                                 max(differences) if differences else None))
                    for port in both:
                        if top[(port, check)] - signoff[(port, check)] > args.tolerance:
                            optimistic.append((mode, corner, port, check, signoff[(port, check)], top[(port, check)]))
                    missing += [(mode, corner, group, port, check) for port in only_signoff]

    if not any(row[4] for row in rows):
        print("read-back: FAIL, cannot run: no port check is timed both by sign-off and through the views")
        return 2

    def show(value):
        return "-" if value is None else f"{value:+.3f}"

    print("Port checks that both sign-off and the views time, worst slack and views minus sign-off (ns)")
    print("mode     corner  group          check  compared  no arc  sign-off  views   difference (min, max)")
    for mode, corner, group, check, both, only, theirs, ours, low, high in rows:
        print(f"{mode:8} {corner:7} {group:14} {check:6} {both:8}  {only:6}  {show(theirs):>8}  {show(ours):>6}  "
              f"{show(low)}, {show(high)}")
    print()
    print("Port checks under set_max_delay -ignore_clock_latency, not judged (ns)")
    for mode, corner, port, check, theirs, ours in apart:
        print(f"{mode:8} {corner:7} {port:12} {check:6} sign-off {theirs:+.3f}  views {ours:+.3f}")
    print()
    print(f"read-back: {len(missing)} port checks timed by sign-off have no arc in the views")
    for mode, corner, port, check, theirs, ours in optimistic[:20]:
        print(f"  {mode} {corner} {port} {check}: sign-off {theirs:+.3f}, views {ours:+.3f}")
    verdict = "FAIL" if optimistic else "PASS"
    print(f"read-back: {verdict}, {len(optimistic)} port checks show more than {args.tolerance:.3f} ns more slack "
          f"through the views than at sign-off")
    return 1 if optimistic else 0


if __name__ == "__main__":
    sys.exit(main())
