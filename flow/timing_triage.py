#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

GROUP = re.compile(r"^\S+/(setup|hold) group (.+)$")
ENDPOINT = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def unit_of(endpoint):
    name = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
    head = name.split(".", 1)[0]
    return head if "." in name and head.startswith("u_") else "(top)"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_triage.py ENDPOINT_REPORT")
    group = None
    parsed = 0
    units = defaultdict(lambda: [0, float("inf"), 0, 0.0])
    with open(sys.argv[1]) as report:
        for line in report:
            line = line.rstrip()
            match = GROUP.match(line)
            if match:
                group = match.group(2)
                continue
            match = ENDPOINT.match(line)
            if not match:
                continue
            parsed += 1
            slack = float(match.group(4))
            entry = units[(group, unit_of(match.group(1)))]
            entry[0] += 1
            entry[1] = min(entry[1], slack)
            if slack < 0:
                entry[2] += 1
                entry[3] += slack
    if parsed == 0:
        sys.exit(f"timing_triage: no endpoint found in {sys.argv[1]}")

    # ENDPOINTS BY GROUP AND UNIT, WORST FIRST
    print(f"{'group':<16} {'unit':<24} {'reported':>9} {'worst ns':>9} {'failing':>8} {'total ns':>10}")
    for (group, unit), (count, worst, failing, total) in sorted(units.items(), key=lambda item: item[1][1]):
        print(f"{group:<16} {unit:<24} {count:>9} {worst:>9.3f} {failing:>8} {total:>10.3f}")


if __name__ == "__main__":
    main()
