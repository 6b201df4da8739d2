#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
SIZE = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")

# Colours: start cells grey, new cells of the function red, spare groups blue, new fillers dark.
START = (170, 170, 170)
NEW = (220, 30, 30)
SPARE = (30, 90, 230)
FILL = (90, 90, 90)


def sizes(lefs):
    found = {}
    for lef in lefs:
        for name, body in MACRO.findall(open(lef).read()):
            size = SIZE.search(body)
            if size:
                found[name] = (float(size.group(1)), float(size.group(2)))
    return found


def components(text):
    return text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--centre", default="u_median.middle_", help="new cells whose names start so set the centre")
    parser.add_argument("--half", type=float, default=150.0, help="half the side of the square, in um")
    parser.add_argument("--pixels", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = sizes(args.lef)
    start = {name for name, *_ in COMPONENT.findall(components(open(args.start_def).read()))}
    text = open(args.eco_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = COMPONENT.findall(components(text))
    centre = [(int(x), int(y)) for name, master, x, y, _ in cells if name.startswith(args.centre) and name not in start]
    if not centre:
        print(f"eco_picture: no new cell starts with {args.centre}", file=sys.stderr)
        return 1
    cx = sum(x for x, _ in centre) / len(centre) / units
    cy = sum(y for _, y in centre) / len(centre) / units
    left, bottom = cx - args.half, cy - args.half
    scale = args.pixels / (2 * args.half)
    image = numpy.full((args.pixels, args.pixels, 3), 255, dtype=numpy.uint8)
    counts = {"start": 0, "new": 0, "spare": 0}
    for name, master, x, y, orient in cells:
        if master not in masters:
            continue
        width, height = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = (int(x) / units - left) * scale
        y0 = (int(y) / units - bottom) * scale
        x1, y1 = x0 + width * scale, y0 + height * scale
        if x1 < 0 or y1 < 0 or x0 >= args.pixels or y0 >= args.pixels:
            continue
        if name in start:
            if master.startswith("sg13g2_fill"):
                continue
            colour, kind = START, "start"
        elif name.startswith("spare_"):
            colour, kind = SPARE, "spare"
        elif master.startswith("sg13g2_fill"):
            colour, kind = FILL, None
        else:
            colour, kind = NEW, "new"
        if kind:
            counts[kind] += 1
        # A pixel of white is left between neighbours.
        first_column = max(0, int(x0))
        last_column = min(args.pixels, max(int(x0) + 1, int(x1) - 1))
        first_row = max(0, args.pixels - max(int(y0) + 1, int(y1) - 1))
        last_row = min(args.pixels, args.pixels - int(y0))
        if first_column < last_column and first_row < last_row:
            image[first_row:last_row, first_column:last_column] = colour
    write_png(args.out, image)
    print(f"eco picture: {2 * args.half:.0f} um square at ({cx:.0f}, {cy:.0f}) um, {counts['new']} new cells, "
          f"{counts['spare']} spare cells, {counts['start']} start cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
