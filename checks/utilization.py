#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

EXCLUDED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")   # fill, decap and taps


class DefError(Exception):
    pass


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        text = Path(path).read_text()
        pattern = r"^[ \t]*(MACRO|SITE)[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\2[ \t]*$"
        for kind, name, body in re.findall(pattern, text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise DefError(f"{path}: {kind} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                found = re.search(r"\bCLASS\s+([^;]+);", body)
                masters[name] = (width, height, " ".join(found.group(1).split()) if found else "")
    return masters, sites


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS line")
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise DefError("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise DefError(f"COMPONENTS announces {section.group(1)} and holds {len(components)}")
    return int(units.group(1)), rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--target", type=float, default=53.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points either way")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        dbu, rows, components = read_def(args.def_file)
    except (OSError, DefError) as error:
        print(f"utilization: FAIL, cannot run: {error}")
        return 2

    # CORE FROM THE ROWS
    if not rows:
        print(f"utilization: FAIL, cannot run: {args.def_file} has no ROW")
        return 2
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            print(f"utilization: FAIL, cannot run: site {site} is in no LEF")
            return 2
        width, height = sites[site]
        x, y = int(x) / dbu, int(y) / dbu
        step_x = int(step_x) / dbu if step_x else width
        step_y = int(step_y) / dbu if step_y else height
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (int(columns) - 1) * step_x + width)
        top = max(top, y + (int(lines) - 1) * step_y + height)
    core = (right - left) * (top - bottom)

    # CELLS BY CLASS
    area = Counter()
    count = Counter()
    missing = sorted({master for _, master in components if master not in masters})
    if missing:
        print(f"utilization: FAIL, cannot run: masters in no LEF: {', '.join(missing[:8])}")
        return 2
    for _, master in components:
        width, height, kind = masters[master]
        if kind == "BLOCK" or kind.startswith("BLOCK "):
            group = "macros"
        elif kind.startswith(EXCLUDED_CLASSES):
            group = "excluded"
        elif kind.startswith("CORE"):
            group = "standard cells"
        else:
            print(f"utilization: FAIL, cannot run: {master} has the class '{kind}'")
            return 2
        area[group] += width * height
        count[group] += 1

    used = area["standard cells"] + area["macros"]
    share = 100.0 * used / core
    verdict = "PASS" if abs(share - args.target) <= args.tolerance else "FAIL"
    for group in ("standard cells", "macros", "excluded"):
        print(f"  {group:15s} {count[group]:7d} {area[group]:14.1f} um2")
    print(f"  {'core':15s} {'':7s} {core:14.1f} um2 ({right - left:.2f} x {top - bottom:.2f} um)")
    print(f"utilization: {verdict}, {share:.2f}% of the core (target {args.target:g}% "
          f"within {args.tolerance:g} points)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
