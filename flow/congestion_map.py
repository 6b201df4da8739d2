#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import numpy

VERTICAL = {"Metal2", "Metal4"}
HORIZONTAL = {"Metal3", "Metal5"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|dlygate4sd\d+|clkbuf|antennanp)")
UNIT_COLOURS = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (220, 190, 255),
    (170, 110, 40), (255, 250, 200), (128, 0, 0), (170, 255, 195), (128, 128, 0), (255, 215, 180),
]


def unit_of(name):
    match = re.match(r"\\?(u_[A-Za-z0-9_]+)[./]", name)
    return match.group(1) if match else "top"


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             components, re.M):
        name, master, x, y, orient = match.groups()
        cells[name.replace("\\", "")] = (master, int(x), int(y), orient)

    nets_text = text[text.index("\nNETS"):text.index("\nEND NETS")]
    net_pins = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", nets_text, re.M):
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        net_pins[match.group(1).replace("\\", "")] = pins
    return units, die, cells, net_pins


def read_guides(path):
    guides = defaultdict(list)
    name = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line in ("(", ""):
            continue
        if line == ")":
            name = None
            continue
        fields = line.split()
        if name is None:
            name = fields[0].replace("\\", "")
            continue
        x1, y1, x2, y2 = map(int, fields[:4])
        guides[name].append((x1, y1, x2, y2, fields[4]))
    return guides


def read_overflow(path):
    edges = []
    text = Path(path).read_text()
    for match in re.finditer(r"violation type: (\S+) congestion\s+srcs: (.*?)\n\s+comment: capacity:(\d+) "
                             r"usage:(\d+) congestion:(\d+)\s+bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", text):
        direction, sources, capacity, usage, over = match.groups()[:5]
        box = [float(v) for v in match.groups()[5:]]
        nets = [n[4:].replace("\\", "") for n in sources.split() if n.startswith("net:")]
        edges.append({"direction": direction, "nets": nets, "capacity": int(capacity), "usage": int(usage),
                      "over": int(over), "box": box})
    return edges


def logical_units(net, net_pins, cells, inst_nets, depth=4):
    """Units of the named registers and macros near a net, found through unnamed logic and buffers."""
    seen, ends, front = {net}, set(), [net]
    for _ in range(depth):
        following = []
        for current in front:
            pins = net_pins.get(current, [])
            if len(pins) > 64:
                ends.add("wide net")
                continue
            for inst, pin in pins:
                if inst == "PIN":
                    ends.add("port")
                elif unit_of(inst) != "top":
                    ends.add(unit_of(inst))
                else:
                    for other in inst_nets.get(inst, []):
                        if other not in seen:
                            seen.add(other)
                            following.append(other)
        front = following
    return ends


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed or placed DEF with the nets")
    parser.add_argument("--guide", required=True, help="global route guides")
    parser.add_argument("--congestion", required=True, help="global router's congestion report")
    parser.add_argument("--lef", action="append", default=[], help="for macro sizes")
    parser.add_argument("--cut", type=float, action="append", default=[],
                        help="y in um of a horizontal line whose vertical crossings are counted by unit pair")
    parser.add_argument("--highlight", action="append", default=[],
                        help="unit drawn in its own colour; other cells are grey")
    parser.add_argument("--picture")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    units, die, cells, net_pins = read_def(args.def_file)
    guides = read_guides(args.guide)
    overflow = read_overflow(args.congestion)

    sizes = {}
    for lef in args.lef:
        for match in re.finditer(r"^MACRO (\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", Path(lef).read_text(), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

    # Each buffer's other nets, to follow a path through it
    inst_nets = defaultdict(list)
    for net, pins in net_pins.items():
        for inst, pin in pins:
            if inst != "PIN":
                inst_nets[inst].append(net)

    lines = []
    lines.append(f"overflow edges: {len(overflow)}, tracks over: {sum(e['over'] for e in overflow)}")
    for edge in overflow:
        pairs = Counter()
        for net in edge["nets"]:
            pairs[" - ".join(sorted(logical_units(net, net_pins, cells, inst_nets)))] += 1
        box = edge["box"]
        lines.append(f"{edge['direction']:10s} ({box[0]:.1f}, {box[1]:.1f}) - ({box[2]:.1f}, {box[3]:.1f}) "
                     f"capacity {edge['capacity']} usage {edge['usage']}")
        for pair, count in pairs.most_common():
            lines.append(f"    {count:3d}  {pair}")

    # VERTICAL CROSSINGS OF EACH CUT
    for cut in args.cut:
        y = cut * units
        spans = defaultdict(Counter)
        for net, boxes in guides.items():
            xs = sorted({(x1 + x2) // 2 for x1, y1, x2, y2, layer in boxes
                         if layer in VERTICAL and y1 < y < y2})
            if not xs:
                continue
            ends = " - ".join(sorted(logical_units(net, net_pins, cells, inst_nets)))
            for x in xs[:1]:
                spans[int(x / units // 100) * 100][ends] += 1
        lines.append(f"vertical crossings of y = {cut:.1f} um, by 100 um of x")
        for x in sorted(spans):
            total = sum(spans[x].values())
            top = ", ".join(f"{pair} {count}" for pair, count in spans[x].most_common(4))
            lines.append(f"    x {x:5d}-{x + 100:<5d} {total:5d} nets   {top}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))

    if not args.picture:
        return 0

    # PICTURE
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = numpy.zeros((height, args.width, 3), dtype=numpy.float32)

    demand = numpy.zeros((height, args.width), dtype=numpy.float32)
    for boxes in guides.values():
        for x1, y1, x2, y2, layer in boxes:
            if layer in VERTICAL and y2 - y1 > x2 - x1:
                c1, c2 = int(x1 * scale), max(int(x1 * scale) + 1, int(x2 * scale))
                r1, r2 = height - 1 - int(y2 * scale), height - 1 - int(y1 * scale)
                demand[r1:r2, c1:c2] += 1.0
    if demand.max() > 0:
        image[..., 0] += 0.6 * numpy.clip(demand / numpy.percentile(demand[demand > 0], 99), 0, 1)

    colour = {unit: numpy.array(UNIT_COLOURS[(3 + 2 * i) % len(UNIT_COLOURS)]) / 255.0
              for i, unit in enumerate(args.highlight)}
    for name, (master, x, y, orient) in cells.items():
        column, row = int(x * scale), height - 1 - int(y * scale)
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            r1 = max(0, height - 1 - int((y + h * units) * scale))
            image[r1:row, column:int((x + w * units) * scale)] = (0.3, 0.3, 0.3)
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tiehi", "sg13g2_tielo")):
            continue
        if 0 <= row < height and 0 <= column < args.width:
            image[max(0, row - 1):row + 1, column:column + 2] = colour.get(unit_of(name), (0.45, 0.45, 0.45))

    for edge in overflow:
        x1, y1, x2, y2 = (int(v * units * scale) for v in edge["box"])
        r1, r2 = height - 1 - y2 - 3, height - 1 - y1 + 3
        image[max(0, r1):r2, max(0, x1 - 3):x2 + 3] = (1.0, 1.0, 1.0)

    write_png(args.picture, (numpy.clip(image, 0, 1) * 255).astype(numpy.uint8))
    legend = ", ".join(f"{unit} {tuple(int(v * 255) for v in colour[unit])}" for unit in args.highlight)
    print(f"picture {args.picture}: red = vertical route demand, white = overflow edges, grey = macros and "
          f"other cells; {legend}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
