#!/usr/bin/env python3
"""Counts the spare cells of a routed DEF that carry logic, and those left, by type."""
import argparse
import re
import sys
from collections import Counter

ROLES = ("nand2", "nor2", "inv", "mux2", "buf", "flop")
OUTPUT = {"nand2": "Y", "nor2": "Y", "inv": "Y", "mux2": "X", "buf": "X"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--near", help="regular expression of instances whose distance to the nearest "
                        "unused spare mux is reported")
    args = parser.parse_args()

    text = open(args.def_file).read()
    start = text.index("\nCOMPONENTS")
    masters = {}
    for statement in text[start:text.index("END COMPONENTS", start)].split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]
    start = text.index("\nNETS")
    pin_net = {}
    nets = {}
    for statement in text[start:text.index("END NETS", start)].split(";\n"):
        head = statement.split("+", 1)[0].split(None, 2)
        if len(head) < 2 or head[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2] if len(head) > 2 else "")
        nets[head[1]] = pins
        for pin in pins:
            pin_net[pin] = head[1]

    def tied(net):
        return net is None or any(masters.get(inst, "").startswith("sg13g2_tie") for inst, _ in nets[net])

    used = Counter()
    total = Counter()
    cells = []
    for name in sorted(masters):
        # Groups beside the output registers hold more muxes, as mux2_b to mux2_e.
        match = re.match(r"spare_(\d+)_(\w+?)(_[b-e])?$", name)
        if not match or match.group(2) not in ROLES:
            continue
        role = match.group(2)
        total[role] += 1
        if role == "flop":
            # A spare flop always drives its scan chain, so it is in use once its data leaves the tie.
            busy = not tied(pin_net.get((name, "D")))
        else:
            out = pin_net.get((name, OUTPUT[role]))
            busy = out is not None and len(nets[out]) > 1
        if busy:
            used[role] += 1
            cells.append(name)
    if sum(total.values()) == 0:
        print(f"spare_report: no spare cell in {args.def_file}", file=sys.stderr)
        return 1
    print(f"spare cells in {args.def_file}")
    print(f"{'type':6s} {'cells':>6s} {'used':>5s} {'left':>5s}")
    for role in ROLES:
        print(f"{role:6s} {total[role]:6d} {used[role]:5d} {total[role] - used[role]:5d}")
    print(f"used: {' '.join(cells) if cells else 'none'}")

    # DISTANCE TO A SPARE MUX
    # x plus y between placement origins, in um, from each named instance to the nearest unused mux.
    if args.near:
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        places = {name: (int(x) / units, int(y) / units) for name, x, y in
                  re.findall(r"^\s*-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)}
        muxes = [places[name] for name in places
                 if re.match(r"spare_\d+_mux2(_[b-e])?$", name) and name not in cells]
        named = sorted(name for name in places if re.search(args.near, name))
        if not named or not muxes:
            print(f"spare_report: no instance matches {args.near}, or no spare mux is left", file=sys.stderr)
            return 1
        distances = sorted(min(abs(x - mx) + abs(y - my) for mx, my in muxes)
                           for x, y in (places[name] for name in named))
        within = sum(1 for mx, my in muxes
                     if min(abs(x - mx) + abs(y - my) for x, y in (places[name] for name in named)) <= 300)
        print(f"nearest unused spare mux from {len(named)} instances matching {args.near}: "
              f"median {distances[len(distances) // 2]:.0f} um, largest {distances[-1]:.0f} um; "
              f"{within} unused muxes within 300 um of one of them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
