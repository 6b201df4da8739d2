#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# FROZEN OUTLINE
# Fixed at RTL freeze from 53% utilization at a 2:1 aspect. The derivation is in the plan, and the
# outline never moves with a netlist: a netlist that no longer fits stops the flow instead.
DIE = (0.0, 0.0, 2611.68, 1319.22)
CORE = (10.08, 11.34, 2601.60, 1307.88)
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01

# KEEP-OUTS
PIN_KEEPOUT = 30.0           # along a macro's pin row, um
EDGE_KEEPOUT = 10.0          # along its other edges, um

# MACRO PLACES
# Columns follow the data flow from west to east. The edge macros face their pins into the core.
# lab2 faces up into the upper band, where the homogeneity maps and lab0's pins are, and count faces
# down to the direction select and the interpolation in the lower band. The islands sit east of their
# columns' west edges, which widens the channels beside them for the BIST bus and the Lab buffer's
# crossing nets, and between the supply straps (below).
MACROS = {
    "raw0": {"master": "RM_IHPSG13_1P_512x64_c2_bm_bist", "x": 10.08, "y": 1116.36, "orient": "R0"},
    "raw1": {"master": "RM_IHPSG13_1P_512x64_c2_bm_bist", "x": 10.08, "y": 11.34, "orient": "MX"},
    "lab0": {"master": "RM_IHPSG13_1P_512x64_c2_bm_bist", "x": 913.44, "y": 1116.36, "orient": "R0"},
    "lab2": {"master": "RM_IHPSG13_1P_512x64_c2_bm_bist", "x": 962.88, "y": 573.72, "orient": "MX"},
    "lab1": {"master": "RM_IHPSG13_1P_512x64_c2_bm_bist", "x": 913.44, "y": 11.34, "orient": "MX"},
    "median0": {"master": "RM_IHPSG13_1P_512x64_c2_bm_bist", "x": 1816.80, "y": 1116.36, "orient": "R0"},
    "count": {"master": "RM_IHPSG13_1P_512x32_c2_bm_bist", "x": 2013.12, "y": 573.72, "orient": "R0"},
    "median1": {"master": "RM_IHPSG13_1P_512x64_c2_bm_bist", "x": 1816.80, "y": 11.34, "orient": "MX"},
}

# SUPPLY STRAPS
# TopMetal1 straps alternate VDD and VSS every half pitch, and each one drops a via stack to every
# rail. Beside an island's corner, where the bands' crossing nets turn, a stack took the Metal2 and
# Metal4 tracks that these nets needed, so the islands stand between straps instead.
STRAP_PITCH = 91.2
STRAP_OFFSET = 22.8          # from the core's west edge to the first strap's centre
STRAP_WIDTH = 4.0
MIN_STRAP_TO_CORNER = 7.2    # one gcell

# ROUTING CHANNELS
# Every net between the upper and the lower band crosses the island row through one of these gaps,
# so the placer may fill them only sparsely. Widths run between the keep-outs, um.
CHANNELS = {
    "between_islands": {"x": (1757.36, 2003.12), "max_density": 15.0},
}
ISLANDS = ("lab2", "count")

# PINS
# The north and south groups keep to the gaps between macro columns.
PINS = {
    "west": {"edge": "left", "range": (232.68, 1086.36),
             "ports": ["clk", "rst_n", "in_data[*]", "in_valid", "in_line_start", "in_frame_start"]},
    "east": {"edge": "right", "range": (232.68, 1086.36),
             "ports": ["out_red[*]", "out_green[*]", "out_blue[*]", "out_valid", "out_line_start",
                       "out_frame_start"]},
    "north_west_gap": {"edge": "top", "range": (804.56, 903.44),
                       "ports": ["pclk", "presetn", "paddr[*]", "psel", "penable", "pwrite", "pwdata[*]",
                                 "prdata[*]", "pready", "pslverr"]},
    "south_west_gap": {"edge": "bottom", "range": (804.56, 903.44),
                       "ports": ["test_mode", "scan_en", "scan_in[*]", "scan_out[*]", "bist_en", "bist_sel[*]",
                                 "bist_men", "bist_wen", "bist_ren", "bist_addr[*]", "bist_din[*]"]},
    "south_east_gap": {"edge": "bottom", "range": (1707.92, 1806.8),
                       "ports": ["bist_mask[*]", "bist_dout[*]"]},
}

# ALLOWANCES ON THE SYNTHESIZED NETLIST
TREE_AND_REPAIR = 0.15       # clock tree, port, repair and hold buffers, share of the scan netlist
SCAN_SWAP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
LOCKUP_LATCH = "sg13g2_dllrq_1"
CHAINS = 4

X_PITCH = 0.48
Y_PITCH = 0.42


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


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, sizes)
    failures = []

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
        if master != MACROS[found[0]]["master"]:
            sys.exit(f"floorplan: {name} is a {master}, the plan has {MACROS[found[0]]['master']}")
        roles[found[0]] = name
    missing = sorted(set(MACROS) - set(roles))
    if missing:
        sys.exit(f"floorplan: no macro for {', '.join(missing)}")

    # PLACES AND KEEP-OUTS
    x0, y0, x1, y1 = CORE
    placed = {}
    for role, place in MACROS.items():
        w, h = sizes[place["master"]]
        x, y = place["x"], place["y"]
        pins_up = place["orient"] == "MX"
        below = EDGE_KEEPOUT if pins_up else PIN_KEEPOUT
        above = PIN_KEEPOUT if pins_up else EDGE_KEEPOUT
        keepout = [max(x0, x - EDGE_KEEPOUT), max(y0, y - below), min(x1, x + w + EDGE_KEEPOUT), min(y1, y + h + above)]
        if not (x0 <= x and y0 <= y and x + w <= x1 + 1e-6 and y + h <= y1 + 1e-6):
            failures.append(f"{role} lies outside the core")
        if not (on_grid(x, X_PITCH) and on_grid(y, Y_PITCH)):
            failures.append(f"{role} at {x} {y} is off the {X_PITCH} x {Y_PITCH} um grid")
        placed[role] = {"name": roles[role], "master": place["master"], "x": x, "y": y, "width": w, "height": h,
                        "orient": place["orient"], "pin_edge": "top" if pins_up else "bottom",
                        "keepout": [round(v, 3) for v in keepout]}
    for first in placed:
        for second in placed:
            a, b = placed[first]["keepout"], placed[second]["keepout"]
            if first < second and a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                failures.append(f"keep-outs of {first} and {second} overlap")
    macro_area = sum(p["width"] * p["height"] for p in placed.values())

    # STRAPS CLEAR OF THE ISLANDS' CORNERS
    straps, position = [], x0 + STRAP_OFFSET
    while position + STRAP_WIDTH / 2 <= x1:
        straps.append(position)
        position += STRAP_PITCH / 2
    for island in ISLANDS:
        left, right = placed[island]["x"], placed[island]["x"] + placed[island]["width"]
        for edge in (left - EDGE_KEEPOUT, left, right, right + EDGE_KEEPOUT):
            nearest = min(abs(edge - strap) for strap in straps)
            if nearest < MIN_STRAP_TO_CORNER:
                failures.append(f"a TopMetal1 strap runs {nearest:.2f} um from {island}'s corner at x {edge:.2f}")

    # CHANNELS BESIDE THE ISLANDS
    island_row = [min(placed[i]["keepout"][1] for i in ISLANDS), max(placed[i]["keepout"][3] for i in ISLANDS)]
    edges = sorted({round(v, 2) for role in placed for v in (placed[role]["keepout"][0], placed[role]["keepout"][2])})
    channels = {}
    for name, channel in CHANNELS.items():
        low, high = channel["x"]
        if round(low, 2) not in edges or round(high, 2) not in edges:
            failures.append(f"channel {name} from {low} to {high} um does not run between keep-outs")
        channels[name] = {"box": [low, island_row[0], high, island_row[1]], "max_density": channel["max_density"]}

    # FIT OF THE NETLIST
    cells = [master for master, _ in instances if master not in blocks]
    synthesized = sum(sizes[m][0] * sizes[m][1] for m in cells)
    flops = sum(1 for m in cells if m in SCAN_SWAP)
    scan_growth = sum(sizes[SCAN_SWAP[m]][0] * sizes[SCAN_SWAP[m]][1] - sizes[m][0] * sizes[m][1]
                      for m in cells if m in SCAN_SWAP)
    scan_growth += CHAINS * sizes[LOCKUP_LATCH][0] * sizes[LOCKUP_LATCH][1]
    estimated = (synthesized + scan_growth) * (1 + TREE_AND_REPAIR)
    core_area = (x1 - x0) * (y1 - y0)
    utilization = (estimated + macro_area) / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"the netlist fills {utilization:.1%} of the frozen core, outside "
                        f"{UTILIZATION:.0%} +- {UTILIZATION_TOLERANCE:.0%}")

    print(f"floorplan: cells {estimated / 1e6:.3f} mm2 estimated (synthesized {synthesized / 1e6:.3f}, "
          f"scan {scan_growth / 1e6:.3f}, {flops} flops), macros {macro_area / 1e6:.3f} mm2, "
          f"core {core_area / 1e6:.3f} mm2, utilization {utilization:.1%}")
    for failure in failures:
        print(f"floorplan: FAIL {failure}")
    if failures:
        return 1

    plan = {
        "utilization": UTILIZATION,
        "die": [round(v, 3) for v in DIE],
        "core": [round(v, 3) for v in CORE],
        "areas_um2": {"synthesized": round(synthesized), "scan_growth": round(scan_growth),
                      "final_estimate": round(estimated), "macros": round(macro_area), "core": round(core_area)},
        "estimated_utilization": round(utilization, 4),
        "flops": flops,
        "macros": placed,
        "channels": channels,
        "straps": {"pitch": STRAP_PITCH, "offset": STRAP_OFFSET, "width": STRAP_WIDTH},
        "pins": {group: {"edge": p["edge"], "range": list(p["range"]), "ports": p["ports"]} for group, p in PINS.items()},
        "keepouts": {"pin_row": PIN_KEEPOUT, "edge": EDGE_KEEPOUT},
    }
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(plan, indent=2) + "\n")
    (out / "plan.tcl").write_text(f"set ::plan {tcl(plan)}\n")
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in DIE)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in CORE)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
