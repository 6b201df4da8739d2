#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

from eco_picture import MACRO, SIZE, write_png

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

# Colours: cells light grey, spare groups blue, used spares red, the touched nets' wires by layer.
CELL = (215, 215, 215)
SPARE = (60, 110, 235)
USED = (225, 20, 20)
LAYERS = {"Metal1": (120, 120, 120), "Metal2": (0, 150, 60), "Metal3": (230, 140, 0), "Metal4": (150, 40, 190),
          "Metal5": (0, 170, 200)}


def sizes(lefs):
    found = {}
    for lef in lefs:
        for name, body in MACRO.findall(open(lef).read()):
            size = SIZE.search(body)
            if size:
                found[name] = (float(size.group(1)), float(size.group(2)))
    return found


def wires(text, names, units):
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    segments = []
    for statement in body.split(";\n"):
        head = statement.split(None, 2)
        if len(head) < 2 or head[1] not in names:
            continue
        for piece in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", statement)[1:]:
            words = piece.split(None, 1)
            if not words or words[0] not in LAYERS:
                continue
            last = None
            for x, y in POINT.findall(piece):
                point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                if last is not None:
                    segments.append((words[0], last, point))
                last = point
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_def")
    parser.add_argument("edits", help="the stage's edit list, which names the used spares and the nets")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pixels", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edits = open(args.edits).read()
    used = set(re.findall(r"^eco::used \{(\S+)\}", edits, re.M))
    # A change that uses no spare cell, such as a reset moved to a spare tie, marks its rewired cells.
    if not used:
        used = set(re.findall(r"^eco::wire \{(\S+)\}", edits, re.M))
    names = set(re.findall(r"^eco::(?:wire \{\S+\} \S+|new_net) \{(\S+)\}", edits, re.M))
    masters = sizes(args.lef)
    text = open(args.eco_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = COMPONENT.findall(text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")])
    segments = wires(text, names, units)
    if not used or not segments:
        print(f"eco2_picture: {len(used)} marked cells and {len(segments)} wire segments found", file=sys.stderr)
        return 1

    # The picture frames every touched wire with a margin.
    xs = [p[0] for _, a, b in segments for p in (a, b)]
    ys = [p[1] for _, a, b in segments for p in (a, b)]
    left, right, bottom, top = min(xs) - 40, max(xs) + 40, min(ys) - 40, max(ys) + 40
    scale = args.pixels / max(right - left, top - bottom)
    width, height = int((right - left) * scale) + 1, int((top - bottom) * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(x0, y0, x1, y1, colour):
        c0, c1 = int((x0 - left) * scale), int((x1 - left) * scale) + 1
        r0, r1 = int((top - y1) * scale), int((top - y0) * scale) + 1
        image[max(r0, 0):max(r1, 0), max(c0, 0):max(c1, 0)] = colour

    for name, master, x, y, orient in cells:
        if master not in masters or master.startswith("sg13g2_fill"):
            continue
        w, h = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(x) / units, int(y) / units
        if x0 > right or x0 + w < left or y0 > top or y0 + h < bottom:
            continue
        colour = CELL
        if name.startswith("spare_"):
            colour = SPARE
        box(x0, y0, x0 + w, y0 + h, colour)
    for layer, a, b in segments:
        half = 0.6 / scale * 2
        box(min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half,
            LAYERS[layer])
    # Used spares are drawn last, as squares of 12 um, so that they show at this scale.
    for name, master, x, y, orient in cells:
        if name in used:
            x0, y0 = int(x) / units, int(y) / units
            box(x0 - 6, y0 - 6, x0 + 6, y0 + 6, USED)
    write_png(args.out, image)
    print(f"eco2_picture: {len(used)} marked cells, {len(segments)} wire segments of {len(names)} nets, "
          f"{right - left:.0f} x {top - bottom:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
