#!/usr/bin/env python3
"""Power breakdown of one database by unit and by cell class.

Reads the tables that flow/power_breakdown.tcl writes (instances.tsv, graph.tsv, sram_groups.tsv,
flop_clock.tsv) and prints reStructuredText tables in milliwatts:

- by cell class (clock tree buffers, clock gates, flop clock pins, flops, hold buffers, repair and
  port buffers, spare cells, SRAMs, logic, the rest), internal, switching and leakage;
- by unit (the top-level instance that a cell belongs to) and class;
- the SRAMs by pin group;
- each SRAM's read data and what it drives, split into the cells that lead only to its capture bank,
  only to the BIST read register, or to both.

A cell without a hierarchical name belongs to the unit of the named cells that its outputs reach
through other unnamed cells; where those lie in several units, to 'shared'.
"""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

CLASSES = ("clock tree", "clock gate", "flop clock pin", "flop", "hold buffer", "repair/port buffer",
           "spare", "SRAM", "logic", "tie/fill/decap")
FLOP = re.compile(r"^sg13g2_s?(df|dl[lh])")
GATE = re.compile(r"^sg13g2_s?lgcp")
REPAIR = re.compile(r"^(rebuffer|split|fanout|max_length|max_cap|load_slew|wire|input|output|port|clone|place)\d")
FILL = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)\.")


class Miss(Exception):
    pass


def read_tsv(path, columns):
    if not path.exists():
        raise Miss(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:len(columns)] != list(columns):
            raise Miss(f"{path}: header {header} is not {list(columns)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise Miss(f"{path}:{number}: {len(row)} fields, {len(header)} expected")
            rows.append(row)
        return rows


def named_unit(name):
    match = UNIT.match(name)
    if match:
        return match.group(1)
    if name.startswith("_") or name.startswith("clkbuf_") or name.startswith("clkload") \
            or name.startswith("hold") or REPAIR.match(name) or name.startswith("spare") \
            or name.startswith(("FILLER", "DECAP", "ANTENNA", "TAP", "PHY")):
        return None
    return "top"


def cell_class(name, cell):
    if cell.startswith("RM_"):
        return "SRAM"
    if GATE.match(cell):
        return "clock gate"
    if FLOP.match(cell):
        return "flop"
    if FILL.match(cell) or name.startswith(("FILLER", "DECAP", "ANTENNA", "TAP")):
        return "tie/fill/decap"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffer"
    if REPAIR.match(name):
        return "repair/port buffer"
    if name.startswith("spare"):
        return "spare"
    return "logic"


def attribute_units(instances, fanout, fanin):
    """Unit of every instance: its own for a named cell, else the units its outputs reach."""
    own = {name: named_unit(name) for name in instances}
    reach = {}

    def reached(start, edges):
        # Iterative depth-first walk through unnamed cells, memoised in 'reach'.
        if start in reach:
            return reach[start]
        stack = [(start, iter(edges.get(start, ())))]
        partial = {start: set()}
        while stack:
            node, children = stack[-1]
            advanced = False
            for child in children:
                if own.get(child):
                    partial[node].add(own[child])
                elif child in reach:
                    partial[node] |= reach[child]
                elif child not in partial:
                    partial[child] = set()
                    stack.append((child, iter(edges.get(child, ()))))
                    advanced = True
                    break
            if not advanced:
                stack.pop()
                reach[node] = frozenset(partial[node])
                if stack:
                    partial[stack[-1][0]] |= reach[node]
        return reach[start]

    units = {}
    for name in instances:
        if own[name]:
            units[name] = own[name]
            continue
        found = reached(name, fanout)
        if not found:
            saved = dict(reach)
            reach.clear()
            found = reached(name, fanin)
            reach.clear()
            reach.update(saved)
        units[name] = next(iter(found)) if len(found) == 1 else ("shared" if found else "none")
    return units


def mw(value):
    return f"{value * 1e3:.3f}"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=Path, help="output folder of flow/power_breakdown.tcl")
    parser.add_argument("--label", default="", help="name of the database and workload, for the titles")
    parser.add_argument("--json", type=Path, help="write the figures as JSON too")
    parser.add_argument("--quick", action="store_true",
                        help="the folder has no SRAM pin groups and no flop clock pins (PB_QUICK=1)")
    args = parser.parse_args()
    try:
        rows = read_tsv(args.folder / "instances.tsv",
                        ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"))
        edges = read_tsv(args.folder / "graph.tsv", ())
        if args.quick:
            groups, clock_pins = [], []
        else:
            groups = read_tsv(args.folder / "sram_groups.tsv",
                              ("instance", "group", "pins", "toggles_per_s", "power_w"))
            clock_pins = read_tsv(args.folder / "flop_clock.tsv", ("instance", "clock_pin_w"))
    except Miss as miss:
        print(f"power breakdown: {miss}", file=sys.stderr)
        return 1
    if not rows or not args.quick and (not groups or not clock_pins):
        print("power breakdown: an empty table", file=sys.stderr)
        return 1

    power = {}
    cells = {}
    for name, cell, internal, switching, leakage, total in rows:
        power[name] = [float(internal), float(switching), float(leakage)]
        cells[name] = cell
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    dout = collections.defaultdict(list)
    for driver, pin, load, load_pin in edges:
        if driver not in power or load not in power:
            continue
        fanout[driver].append(load)
        fanin[load].append(driver)
        if pin.startswith("A_DOUT"):
            dout[driver].append(load)
    units = attribute_units(list(power), fanout, fanin)
    clock_share = {name: float(value) for name, value in clock_pins}
    missing = [name for name in clock_share if name not in power]
    if missing:
        print(f"power breakdown: flop_clock.tsv names {len(missing)} instances not in instances.tsv", file=sys.stderr)
        return 1

    # BY CLASS AND UNIT
    by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (internal, switching, leakage) in power.items():
        kind = cell_class(name, cells[name])
        parts = [(kind, internal, switching, leakage)]
        if kind == "flop" and name in clock_share:
            pin = clock_share[name]
            parts = [("flop clock pin", pin, 0.0, 0.0), ("flop", internal - pin, switching, leakage)]
        for part, i, s, l in parts:
            entry = by_class[part]
            entry[0] += i
            entry[1] += s
            entry[2] += l
            entry[3] += 1
            by_unit[units[name]][part] += i + s + l
    total = sum(sum(v[:3]) for v in by_class.values())
    out = []
    label = f" ({args.label})" if args.label else ""
    out.append(table(f"Power by cell class{label}, mW",
                     ["class", "cells", "internal", "switching", "leakage", "total", "share"],
                     [[k, by_class[k][3], mw(by_class[k][0]), mw(by_class[k][1]), mw(by_class[k][2]),
                       mw(sum(by_class[k][:3])), f"{100 * sum(by_class[k][:3]) / total:.1f}%"]
                      for k in CLASSES if k in by_class]
                     + [["total", len(power), mw(sum(v[0] for v in by_class.values())),
                         mw(sum(v[1] for v in by_class.values())), mw(sum(v[2] for v in by_class.values())),
                         mw(total), "100%"]]))
    shown = [k for k in CLASSES if k != "tie/fill/decap"]
    unit_rows = []
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        values = by_unit[unit]
        unit_rows.append([unit] + [mw(values.get(k, 0.0)) for k in shown] + [mw(sum(values.values()))])
    out.append(table(f"Power by unit and class{label}, mW", ["unit"] + shown + ["total"], unit_rows))

    # SRAMS BY PIN GROUP
    sram = collections.defaultdict(lambda: collections.defaultdict(float))
    toggles = collections.defaultdict(float)
    for inst, group, pins, rate, value in groups:
        sram[group][inst] += float(value)
        toggles[group] += float(rate)
    memories = sorted({inst for inst, *_ in groups} or {n for n in power if cells[n].startswith("RM_")})
    order = ["clock", "address", "data_in", "masks_enables", "read_data", "other"]
    if groups:
        out.append(table(f"SRAM power by pin group{label}, mW (drop when the group stops toggling)",
                       ["group", "toggles/s, all SRAMs"] + [m.split(".")[1] for m in memories] + ["total"],
                       [[g, f"{toggles[g]:.3g}"] + [mw(sram[g][m]) for m in memories] + [mw(sum(sram[g].values()))]
                        for g in order if g in sram]))

    # READ DATA AND WHAT IT DRIVES
    def is_capture(name, unit_prefix):
        return FLOP.match(cells[name]) and name.startswith(unit_prefix) and ".read_data" in name

    def is_bist(name):
        return FLOP.match(cells[name]) and name.startswith("bist_read_data")

    read_rows = []
    read_totals = collections.defaultdict(float)
    for memory in memories:
        prefix = memory.rsplit(".u_macro", 1)[0] + "."
        cone = set()
        stack = list(dout.get(memory, ()))
        while stack:
            node = stack.pop()
            if node in cone or FLOP.match(cells[node]) or cells[node].startswith("RM_"):
                continue
            cone.add(node)
            stack.extend(fanout.get(node, ()))
        kinds = collections.defaultdict(float)
        counts = collections.defaultdict(int)
        for node in cone:
            ends = set()
            seen = set()
            walk = [node]
            while walk:
                here = walk.pop()
                for load in fanout.get(here, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    if is_capture(load, prefix):
                        ends.add("capture")
                    elif is_bist(load):
                        ends.add("bist")
                    elif FLOP.match(cells[load]) or cells[load].startswith("RM_"):
                        ends.add("other")
                    else:
                        walk.append(load)
            kind = "both" if {"capture", "bist"} <= ends else ("bist" if "bist" in ends else
                                                                ("capture" if "capture" in ends else "other"))
            kinds[kind] += sum(power[node])
            counts[kind] += 1
        direct_capture = sum(1 for load in dout.get(memory, ()) if is_capture(load, prefix))
        direct_bist = sum(1 for load in dout.get(memory, ()) if not FLOP.match(cells[load]))
        nets = power[memory][1]
        read_rows.append([memory.split(".")[1], mw(sram["read_data"][memory]), mw(nets),
                          f"{counts['capture']} / {mw(kinds['capture'])}", f"{counts['both']} / {mw(kinds['both'])}",
                          f"{counts['bist']} / {mw(kinds['bist'])}", f"{counts['other']} / {mw(kinds['other'])}",
                          direct_capture])
        for key in ("capture", "both", "bist", "other"):
            read_totals[key] += kinds[key]
        read_totals["nets"] += nets
    out.append(table(f"SRAM read data and what it drives{label}: cells / mW",
                     ["SRAM", "A_DOUT pins", "A_DOUT nets", "to capture only", "to both",
                      "to BIST register only", "elsewhere", "capture flops on A_DOUT"], read_rows))
    print("\n".join(out))
    if args.json:
        args.json.write_text(json.dumps({
            "label": args.label, "total_mw": total * 1e3,
            "classes": {k: {"cells": v[3], "internal_mw": v[0] * 1e3, "switching_mw": v[1] * 1e3,
                            "leakage_mw": v[2] * 1e3} for k, v in by_class.items()},
            "units": {u: {k: v * 1e3 for k, v in d.items()} for u, d in by_unit.items()},
            "sram_groups_mw": {g: sum(d.values()) * 1e3 for g, d in sram.items()},
            "read_data_mw": {k: v * 1e3 for k, v in read_totals.items()},
        }, indent=1, sort_keys=True))
    return 0


if __name__ == "__main__":
    sys.exit(main())
