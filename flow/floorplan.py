#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION = 0.53
ASPECT = 2.0                 # width over height
MIN_COLUMN_GAP = 100.0       # channel between macro columns, um
PIN_KEEPOUT = 30.0           # along a macro's pin row, um
EDGE_KEEPOUT = 10.0          # along its other edges, um
DIE_MARGIN = (10.08, 11.34)  # die edge to core edge, whole sites and rows, um

# ALLOWANCES ON THE SYNTHESIZED NETLIST
TREE_AND_REPAIR = 0.15       # clock tree, port, repair and hold buffers, share of the scan netlist
SCAN_SWAP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
LOCKUP_LATCH = "sg13g2_dllrq_1"
CHAINS = 4

# GRID
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
X_PITCH = 0.48
Y_PITCH = 0.42

# ARRANGEMENT
# Columns follow the data flow from west to east. Edge macros face their pins
# into the core, and the two islands face theirs down to the lower band.
MACROS = {
    "raw0": {"column": 0, "row": "north", "orient": "R0"},
    "raw1": {"column": 0, "row": "south", "orient": "MX"},
    "lab0": {"column": 1, "row": "north", "orient": "R0"},
    "lab2": {"column": 1, "row": "island", "orient": "R0"},
    "lab1": {"column": 1, "row": "south", "orient": "MX"},
    "median0": {"column": 2, "row": "north", "orient": "R0"},
    "count": {"column": 2, "row": "island", "orient": "R0"},
    "median1": {"column": 2, "row": "south", "orient": "MX"},
}

PINS = {
    "west": ["clk", "rst_n", "in_data[*]", "in_valid", "in_line_start", "in_frame_start"],
    "east": ["out_red[*]", "out_green[*]", "out_blue[*]", "out_valid", "out_line_start",
             "out_frame_start"],
    "north_west_gap": ["pclk", "presetn", "paddr[*]", "psel", "penable", "pwrite", "pwdata[*]",
                       "prdata[*]", "pready", "pslverr"],
    "south_west_gap": ["test_mode", "scan_en", "scan_in[*]", "scan_out[*]", "bist_en",
                       "bist_sel[*]", "bist_men", "bist_wen", "bist_ren", "bist_addr[*]",
                       "bist_din[*]"],
    "south_east_gap": ["bist_mask[*]", "bist_dout[*]"],
}


def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", body):
                blocks.add(name)
    return sizes, blocks


def read_instances(netlist, sizes):
    instances = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in sizes:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, str):
        return "{" + value + "}"
    return str(value)


def snap_down(value, pitch):
    return math.floor(value / pitch + 1e-9) * pitch


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cell-area", type=float,
                        help="final standard-cell area in um2, in place of the netlist's and the allowances")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, sizes)

    # MACROS BY ROLE
    roles = {}
    for master, name in instances:
        if master not in blocks:
            continue
        found = [role for role in MACROS if re.search(rf"(^|[./])u_{role}([./]|$)", name)]
        if len(found) != 1:
            sys.exit(f"floorplan: macro {name} ({master}) matches no single role")
        if found[0] in roles:
            sys.exit(f"floorplan: two macros for the role {found[0]}")
        roles[found[0]] = {"name": name, "master": master, "size": sizes[master]}
    missing = sorted(set(MACROS) - set(roles))
    if missing:
        sys.exit(f"floorplan: no macro for {', '.join(missing)}")
    macro_area = sum(w * h for w, h in (role["size"] for role in roles.values()))

    # STANDARD-CELL AREA
    cells = [master for master, _ in instances if master not in blocks]
    synthesized = sum(sizes[m][0] * sizes[m][1] for m in cells)
    flops = sum(1 for m in cells if m in SCAN_SWAP)
    scan_growth = sum(sizes[SCAN_SWAP[m]][0] * sizes[SCAN_SWAP[m]][1] - sizes[m][0] * sizes[m][1]
                      for m in cells if m in SCAN_SWAP)
    scan_growth += CHAINS * sizes[LOCKUP_LATCH][0] * sizes[LOCKUP_LATCH][1]
    scan_netlist = synthesized + scan_growth
    estimated = scan_netlist * (1 + TREE_AND_REPAIR)
    final_cells = args.cell_area if args.cell_area else estimated

    # OUTLINE
    core_area = (final_cells + macro_area) / UTILIZATION
    height = snap_up(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
    width = snap_up(core_area / height, SITE_WIDTH)
    x0, y0 = DIE_MARGIN
    x1, y1 = x0 + width, y0 + height

    # COLUMNS
    column_width = [max(r["size"][0] for k, r in roles.items() if MACROS[k]["column"] == c)
                    for c in range(3)]
    gap = (width - sum(column_width)) / 2
    needed = sum(column_width) + 2 * MIN_COLUMN_GAP
    if gap < MIN_COLUMN_GAP:
        sys.exit(f"floorplan: core of {width:.2f} um at {UTILIZATION:.0%} is narrower than the "
                 f"{needed:.2f} um that three macro columns and two {MIN_COLUMN_GAP:.0f} um gaps need")
    column_x = [x0, snap_down(x0 + column_width[0] + gap, X_PITCH), snap_down(x1 - column_width[2], X_PITCH)]

    # ROWS
    macro_height = max(r["size"][1] for r in roles.values())
    south_top = y0 + macro_height
    north_bottom = snap_down(y1 - macro_height, Y_PITCH)
    island_y = snap_down((north_bottom + south_top + PIN_KEEPOUT - macro_height - EDGE_KEEPOUT) / 2, Y_PITCH)
    lower_band = island_y - PIN_KEEPOUT - (south_top + PIN_KEEPOUT)
    upper_band = north_bottom - PIN_KEEPOUT - (island_y + macro_height + EDGE_KEEPOUT)
    row_y = {"north": north_bottom, "south": y0, "island": island_y}

    # PLACES AND KEEP-OUTS
    placed = {}
    for role, arrangement in MACROS.items():
        w, h = roles[role]["size"]
        x, y = column_x[arrangement["column"]], row_y[arrangement["row"]]
        pins_up = arrangement["orient"] == "MX"
        below = PIN_KEEPOUT if not pins_up else EDGE_KEEPOUT
        above = PIN_KEEPOUT if pins_up else EDGE_KEEPOUT
        keepout = [max(x0, x - EDGE_KEEPOUT), max(y0, y - below),
                   min(x1, x + w + EDGE_KEEPOUT), min(y1, y + h + above)]
        placed[role] = {
            "name": roles[role]["name"], "master": roles[role]["master"],
            "x": round(x, 3), "y": round(y, 3), "width": w, "height": h,
            "orient": arrangement["orient"], "pin_edge": "top" if pins_up else "bottom",
            "keepout": [round(v, 3) for v in keepout],
        }

    # PIN REGIONS
    band = [south_top + PIN_KEEPOUT, north_bottom - PIN_KEEPOUT]
    west_gap = [column_x[0] + column_width[0] + EDGE_KEEPOUT, column_x[1] - EDGE_KEEPOUT]
    east_gap = [column_x[1] + column_width[1] + EDGE_KEEPOUT, column_x[2] - EDGE_KEEPOUT]
    regions = {
        "west": ("left", band), "east": ("right", band),
        "north_west_gap": ("top", west_gap),
        "south_west_gap": ("bottom", west_gap), "south_east_gap": ("bottom", east_gap),
    }
    pins = {group: {"edge": regions[group][0], "range": [round(v, 3) for v in regions[group][1]],
                    "ports": ports} for group, ports in PINS.items()}

    plan = {
        "utilization": UTILIZATION,
        "die": [0, 0, round(x1 + DIE_MARGIN[0], 3), round(y1 + DIE_MARGIN[1], 3)],
        "core": [round(v, 3) for v in (x0, y0, x1, y1)],
        "areas_um2": {"synthesized": round(synthesized), "scan_growth": round(scan_growth),
                      "final_estimate": round(final_cells), "macros": round(macro_area),
                      "core": round(width * height)},
        "flops": flops, "column_gap": round(gap, 2), "bands": [round(lower_band, 2), round(upper_band, 2)],
        "macros": placed, "pins": pins,
        "keepouts": {"pin_row": PIN_KEEPOUT, "edge": EDGE_KEEPOUT},
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(plan, indent=2) + "\n")
    (out / "plan.tcl").write_text(f"set ::plan {tcl(plan)}\n")
    die, core = plan["die"], plan["core"]
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")
    print(f"floorplan: cells {final_cells / 1e6:.3f} mm2 (synthesized {synthesized / 1e6:.3f}, "
          f"scan {scan_growth / 1e6:.3f}, {flops} flops), macros {macro_area / 1e6:.3f} mm2")
    print(f"floorplan: core {width:.2f} x {height:.2f} um, gaps {gap:.1f} um, "
          f"bands {lower_band:.1f} and {upper_band:.1f} um")


if __name__ == "__main__":
    main()
