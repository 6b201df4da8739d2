#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TABLES = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")


def scale_quoted(line, factor):
    def scale(match):
        return re.sub(NUMBER, lambda number: f"{float(number.group()) * factor:.6g}", match.group())
    return re.sub(r'"[^"]*"', scale, line)


def main():
    parser = argparse.ArgumentParser(description="Scale every delay and constraint table of a timing model.")
    parser.add_argument("factor", type=float)
    parser.add_argument("liberty", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    lines = args.liberty.read_text().splitlines(keepends=True)
    scaled, inside = 0, False
    out = [f"/* Every delay and constraint table scaled by {args.factor} from {args.liberty.name}. */\n"]
    for line in lines:
        if TABLES.match(line):
            inside = True
            scaled += 1
        elif inside:
            line = scale_quoted(line, args.factor)
            if ");" in line:
                inside = False
        out.append(line)
    if scaled == 0:
        print(f"{args.liberty} has no delay or constraint table")
        return 1
    args.out.write_text("".join(out))
    print(f"{scaled} tables scaled by {args.factor} into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
