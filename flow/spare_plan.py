#!/usr/bin/env python3
"""Maps the swap option of release 1.2 onto the spare cell groups of release 1.1's database."""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

# SPARE GROUPS
ROLES = ("nand2", "nor2", "inv", "mux2", "buf", "flop")
INPUTS = {"nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",), "mux2": ("A0", "A1", "S"), "buf": ("A",),
          "flop": ("D",)}
OUTPUT = {"nand2": "Y", "nor2": "Y", "inv": "Y", "mux2": "X", "buf": "X", "flop": "Q"}
MAX_FANOUT = 8
REPEAT_UM = 900.0
SELECT_CLUSTER = 6
WIRE_FF_PER_UM = 0.18
PIN_FF = 3.0
MAX_CAP_FF = 300.0

# NEW REGISTERS
# Each takes the clock and reset of the release 1.1 register that holds the same field of MEDIAN_BYPASS.
# APB registers run on pclk and move into the pclk part of a scan chain after that register.
REGISTERS = [
    ("staging_swap", "u_apb_regs.staging_option$_DFFE_PP0P_", True, True),
    ("committed_swap", "u_apb_regs.committed_option$_DFF_PP0_", True, True),
    ("bundle_swap", "u_apb_regs.bundle_option$_DFF_P_", False, True),
    ("next_swap", "u_config_sync.next_option$_DFF_PP0_", True, False),
    ("stream_swap", "u_line_timing.stream_option$_DFFE_PP0P_", True, False),
    ("delayed_swap", "u_raw_delay.out_option$_DFF_P_", False, False),
    ("operand_swap", "u_median.operand_option$_DFF_P_", False, False),
    ("middle_swap", "u_median.middle_option$_DFF_P_", False, False),
    ("result_swap", "u_median.middle_option$_DFF_P_", False, False),
]
RESULT_CLOCK_OF = {"result_swap": "u_median.red\\[0\\]$_DFF_P_"}


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    cells = {}
    for statement in text[start:text.index("END COMPONENTS", start)].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        cells[words[1]] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units)
    start = text.index("\nNETS")
    nets = {}
    pin_net = {}
    for statement in text[start:text.index("END NETS", start)].split(";\n"):
        head = statement.split("+", 1)[0].split(None, 2)
        if len(head) < 2 or head[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2] if len(head) > 2 else "")
        nets[head[1]] = pins
        for pin in pins:
            pin_net[pin] = head[1]
    start = text.index("\nPINS")
    ports = {}
    for statement in text[start:text.index("END PINS", start)].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", statement, re.S)
        if match:
            ports[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return cells, nets, pin_net, ports


class Design:
    def __init__(self, path):
        self.cells, self.nets, self.pin_net, self.ports = parse_def(path)
        self.groups = defaultdict(dict)
        for name in self.cells:
            match = re.match(r"spare_(\d+)_(\w+)$", name)
            if match:
                self.groups[int(match.group(1))][match.group(2)] = name

    def place(self, inst):
        if inst == "PIN":
            raise KeyError("port")
        return self.cells[inst][1:]

    def net(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        if net is None:
            raise SystemExit(f"spare_plan: {inst}/{pin} is not connected in the start database")
        return net

    def driver(self, net):
        for inst, pin in self.nets[net]:
            if inst == "PIN":
                return ("PIN", pin)
            if pin in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO"):
                return (inst, pin)
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets[net] if (inst, pin) != self.driver(net)]

    # CLOCK AND RESET TREES
    # A tree is walked back through buffers and inverters to its root, a clock gate or a port, and then
    # forward to every net of the same polarity that drives register pins.
    def root(self, net):
        inverted = 0
        while True:
            inst, pin = self.driver(net)
            if inst == "PIN":
                return net, inverted
            master = self.cells[inst][0]
            if re.match(r"sg13g2_(buf|inv)_", master):
                inverted ^= master.startswith("sg13g2_inv")
                net = self.net(inst, "A")
                continue
            return net, inverted

    def tree(self, net, sink_pin):
        root, inverted = self.root(net)
        found = []
        stack = [(root, 0)]
        while stack:
            current, polarity = stack.pop()
            sinks = 0
            for inst, pin in self.loads(current):
                if inst == "PIN":
                    continue
                master = self.cells[inst][0]
                if re.match(r"sg13g2_(buf|inv)_", master):
                    out = self.pin_net.get((inst, "X" if "buf" in master else "Y"))
                    if out:
                        stack.append((out, polarity ^ master.startswith("sg13g2_inv")))
                elif pin == sink_pin:
                    sinks += 1
            if sinks and polarity == inverted:
                found.append(current)
        return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Plan:
    def __init__(self, design):
        self.design = design
        self.used = {}          # spare cell -> function
        self.edits = []         # (inst, pin, net, new)
        self.new_nets = set()
        self.loads_added = Counter()
        self.loads_removed = Counter()
        self.rows = []
        self.threads = []

    def group_place(self, group):
        return self.design.place(self.design.groups[group]["flop"])

    def take(self, role, near, function, exclude=()):
        best = None
        for group, cells in sorted(self.design.groups.items()):
            if cells[role] in self.used or group in exclude:
                continue
            d = distance(self.group_place(group), near)
            if best is None or d < best[0]:
                best = (d, group)
        if best is None:
            raise SystemExit(f"spare_plan: no {role} left for {function}")
        cell = self.design.groups[best[1]][role]
        self.used[cell] = function
        return best[1], cell

    def wire(self, inst, pin, net, new=False):
        old = self.design.pin_net.get((inst, pin))
        if old is not None:
            self.loads_removed[old] += 1
        self.loads_added[net] += 1
        if new:
            self.new_nets.add(net)
        self.edits.append((inst, pin, net))

    def fanout(self, net):
        # A new net counts its driver among the added pins.
        base = -1 if net in self.new_nets else len(self.design.loads(net))
        return base + self.loads_added[net] - self.loads_removed[net]

    def nearest_net(self, candidates, near, room=1):
        best = None
        for net in candidates:
            if self.fanout(net) + room > MAX_FANOUT:
                continue
            inst, _ = self.design.driver(net)
            d = distance(self.design.place(inst), near)
            if best is None or d < best[0]:
                best = (d, net)
        if best is None:
            raise SystemExit(f"spare_plan: no net with room among {len(candidates)}")
        return best[1], best[0]


def build(design):
    plan = Plan(design)
    q_net = {}
    flop_of = {}

    # REGISTERS
    order = ["result_swap", "middle_swap", "operand_swap", "delayed_swap", "stream_swap", "next_swap",
             "bundle_swap", "committed_swap", "staging_swap"]
    spec = {name: (like, reset, pclk) for name, like, reset, pclk in REGISTERS}
    for name in order:
        like, reset, pclk = spec[name]
        clock_like = RESULT_CLOCK_OF.get(name, like)
        anchor = design.place(clock_like if name == "result_swap" else like)
        group, flop = plan.take("flop", anchor, name)
        flop_of[name] = (group, flop)
        q_net[name] = design.net(flop, "Q")
        place = design.place(flop)
        clock, clock_d = plan.nearest_net(design.tree(design.net(clock_like, "CLK"), "CLK"), place)
        plan.wire(flop, "CLK", clock)
        reset_net, reset_d = None, None
        if reset:
            reset_net, reset_d = plan.nearest_net(design.tree(design.net(like, "RESET_B"), "RESET_B"), place)
            plan.wire(flop, "RESET_B", reset_net)
        if pclk:
            plan.threads.append((flop, like))
        plan.rows.append(dict(function=name, cell=flop, group=group, place=place, clock=clock,
                              clock_um=clock_d, reset=reset_net or "tie high (no reset)", reset_um=reset_d,
                              like=clock_like))

    # TAG CHAIN
    # Each register takes the one before it; a long wire gets a spare buffer half way.
    def join(source_net, source_place, sink, pin, function):
        sink_place = design.place(sink)
        if distance(source_place, sink_place) > REPEAT_UM:
            half = centre([source_place, sink_place])
            group, buffer = plan.take("buf", half, f"{function} repeater")
            plan.wire(buffer, "A", source_net)
            net = f"eco2_{function}_repeated"
            plan.wire(buffer, "X", net, new=True)
            plan.wire(sink, pin, net)
            plan.rows.append(dict(function=f"{function} repeater", cell=buffer, group=group,
                                  place=design.place(buffer)))
        else:
            plan.wire(sink, pin, source_net)

    chain = ["bundle_swap", "next_swap", "stream_swap", "delayed_swap", "operand_swap", "middle_swap", "result_swap"]
    plan.wire(flop_of["committed_swap"][1], "D", q_net["staging_swap"])
    plan.wire(flop_of["bundle_swap"][1], "D", q_net["committed_swap"])
    plan.wire(flop_of["next_swap"][1], "D", q_net["bundle_swap"])
    for source, sink in zip(chain[2:], chain[3:]):
        join(q_net[source], design.place(flop_of[source][1]), flop_of[sink][1], "D", sink)

    # HOLD SELECTS
    # staging_swap loads pwdata[1] on a write to OPTION, stream_swap loads next_swap at frame accept.
    staging = flop_of["staging_swap"][1]
    group, mux = plan.take("mux2", design.place(staging), "staging_swap hold")
    pwdata = design.net(_input_buffer(design, "pwdata[1]"), "X")
    plan.wire(mux, "A0", q_net["staging_swap"])
    plan.wire(mux, "A1", pwdata)
    plan.wire(mux, "S", design.net("u_apb_regs.write_option$_DFF_PP0_", "Q"))
    plan.wire(mux, "X", "eco2_staging_swap_next", new=True)
    plan.wire(staging, "D", "eco2_staging_swap_next")
    plan.rows.append(dict(function="staging_swap hold", cell=mux, group=group, place=design.place(mux)))

    stream = flop_of["stream_swap"][1]
    group, mux = plan.take("mux2", design.place(stream), "stream_swap hold")
    plan.wire(mux, "A0", q_net["stream_swap"])
    plan.wire(mux, "A1", q_net["next_swap"])
    plan.wire(mux, "S", design.net("eco1_cell_41321_", "B2"))
    plan.wire(mux, "X", "eco2_stream_swap_next", new=True)
    plan.wire(stream, "D", "eco2_stream_swap_next")
    plan.rows.append(dict(function="stream_swap hold", cell=mux, group=group, place=design.place(mux)))

    # READ DATA
    # prdata[1] takes the staged or committed bit at 0x030 and 0x034, where release 1.1 reads 0.
    prdata = "u_apb_regs.prdata\\[1\\]$_DFF_PP0_"
    group, value = plan.take("mux2", design.place(prdata), "read value")
    plan.wire(value, "A0", q_net["staging_swap"])
    plan.wire(value, "A1", q_net["committed_swap"])
    plan.wire(value, "S", design.net("eco1_option_value", "S"))
    plan.wire(value, "X", "eco2_read_value", new=True)
    plan.rows.append(dict(function="read value", cell=value, group=group, place=design.place(value)))
    group, decode = plan.take("nand2", design.place(prdata), "read decode")
    plan.wire(decode, "A", design.net("eco1_option_read", "A"))
    plan.wire(decode, "B", design.net("eco1_option_read", "B"))
    plan.wire(decode, "Y", "eco2_read_other", new=True)
    plan.rows.append(dict(function="read decode", cell=decode, group=group, place=design.place(decode)))
    group, select = plan.take("mux2", design.place(prdata), "read select")
    plan.wire(select, "A0", "eco2_read_value")
    plan.wire(select, "A1", design.net(prdata, "D"))
    plan.wire(select, "S", "eco2_read_other")
    plan.wire(select, "X", "eco2_prdata_1_next", new=True)
    plan.wire(prdata, "D", "eco2_prdata_1_next")
    plan.rows.append(dict(function="read select", cell=select, group=group, place=design.place(select)))

    # OUTPUT SWAP
    # Twenty selects in front of the output registers. The pair of one bit takes two groups next to each
    # other, so that each colour's wire reaches one place.
    bank = []
    for colour in ("red", "blue"):
        for bit in range(10):
            bank.append((colour, bit, f"u_output_stage.out_{colour}\\[{bit}\\]$_DFF_PP0_"))
    anchor = centre([design.place(inst) for _, _, inst in bank])
    chosen = []
    for _ in bank:
        group, mux = plan.take("mux2", anchor, "output swap")
        chosen.append(group)
    pairs = []
    left = sorted(chosen, key=lambda g: distance(plan.group_place(g), anchor))
    while left:
        first = left.pop(0)
        partner = min(left, key=lambda g: distance(plan.group_place(g), plan.group_place(first)))
        left.remove(partner)
        pairs.append((first, partner))
    selects = defaultdict(list)
    for bit, (red_group, blue_group) in enumerate(pairs):
        red_reg = f"u_output_stage.out_red\\[{bit}\\]$_DFF_PP0_"
        blue_reg = f"u_output_stage.out_blue\\[{bit}\\]$_DFF_PP0_"
        red_net = design.net(red_reg, "D")
        blue_net = design.net(blue_reg, "D")
        for group, register, straight, crossed, colour in ((red_group, red_reg, red_net, blue_net, "red"),
                                                           (blue_group, blue_reg, blue_net, red_net, "blue")):
            mux = design.groups[group]["mux2"]
            plan.used[mux] = f"out_{colour}[{bit}] swap"
            plan.wire(mux, "A0", straight)
            plan.wire(mux, "A1", crossed)
            out = f"eco2_out_{colour}_{bit}_next"
            plan.wire(mux, "X", out, new=True)
            plan.wire(register, "D", out)
            selects[group].append(mux)
            plan.rows.append(dict(function=f"out_{colour}[{bit}] swap", cell=mux, group=group,
                                  place=design.place(mux), wire_um=distance(design.place(mux), design.place(register))))

    # SELECT TREE
    # The selects are cut into clusters of nearby muxes, each behind a spare buffer. Buffers near
    # result_swap hang on its output, and each other buffer on the nearest buffer already driven.
    muxes = sorted(m for ms in selects.values() for m in ms)
    points = {m: design.place(m) for m in muxes}
    count = math.ceil(len(muxes) / (SELECT_CLUSTER - 1))

    def span(cluster):
        xs = [points[m][0] for m in cluster]
        ys = [points[m][1] for m in cluster]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Clusters are joined pairwise, smallest joined span first, until as many are left as buffers.
    members = [[m] for m in muxes]
    while len(members) > count:
        best = None
        for i in range(len(members)):
            for j in range(i + 1, len(members)):
                if len(members[i]) + len(members[j]) > SELECT_CLUSTER:
                    continue
                cost = span(members[i] + members[j])
                if best is None or cost < best[0]:
                    best = (cost, i, j)
        if best is None:
            raise SystemExit("spare_plan: the selects cannot be cut into clusters")
        _, i, j = best
        members[i] = members[i] + members.pop(j)
    centres = [centre([points[m] for m in group]) for group in members]
    result_flop = flop_of["result_swap"][1]
    driven = [(q_net["result_swap"], [design.place(result_flop)])]
    buffers = []
    for index, group_members in enumerate(members):
        group, buffer = plan.take("buf", centres[index], "swap select buffer")
        buffers.append((index, group, buffer, group_members))
    buffers.sort(key=lambda entry: distance(design.place(entry[2]), design.place(result_flop)))

    def growth(entry, place):
        before = entry[1]
        after = before + [place]
        return (max(p[0] for p in after) - min(p[0] for p in after) + max(p[1] for p in after)
                - min(p[1] for p in after) - max(p[0] for p in before) + min(p[0] for p in before)
                - max(p[1] for p in before) + min(p[1] for p in before))

    for index, group, buffer, group_members in buffers:
        # result_swap drives the nearest buffer only. Each further buffer hangs on the driven buffer
        # whose wire it lengthens least.
        place = design.place(buffer)
        candidates = driven[:1] if len(driven) == 1 else driven[1:]
        source = min((entry for entry in candidates if plan.fanout(entry[0]) < MAX_FANOUT - 1),
                     key=lambda entry: growth(entry, place))
        source[1].append(place)
        net = f"eco2_swap_select_{index}"
        plan.wire(buffer, "A", source[0])
        plan.wire(buffer, "X", net, new=True)
        for mux in group_members:
            plan.wire(mux, "S", net)
        driven.append((net, [place] + [points[m] for m in group_members]))
        plan.rows.append(dict(function=f"swap select buffer {index}", cell=buffer, group=group, place=place))

    keep_ties(plan)
    return plan


def _input_buffer(design, port):
    for inst, pin in design.nets[port]:
        if inst != "PIN":
            return inst
    raise SystemExit(f"spare_plan: port {port} drives no cell")


# TIES
# A tie cell must keep a load, or the start cell counts as removed. Where its last load is taken, an
# input of an unused spare in the same group moves to it.
def keep_ties(plan):
    design = plan.design
    for group, cells in sorted(design.groups.items()):
        for tie, pin_out in (("tie_low_a", "L_LO"), ("tie_low_b", "L_LO"), ("tie_high", "L_HI")):
            net = design.net(cells[tie], pin_out)
            if plan.fanout(net) > 0:
                continue
            for role in ("nor2", "nand2", "inv", "mux2", "buf"):
                if cells[role] in plan.used:
                    continue
                pin = INPUTS[role][-1]
                source = design.pin_net[(cells[role], pin)]
                if plan.fanout(source) > 1:
                    plan.wire(cells[role], pin, net)
                    plan.rows.append(dict(function=f"keeps {tie} loaded", cell=f"{cells[role]}/{pin}",
                                          group=group, place=design.place(cells[role])))
                    break
            else:
                raise SystemExit(f"spare_plan: group {group} has no free input to keep {tie} loaded")


# ESTIMATES
def estimate(plan):
    design = plan.design
    pins = defaultdict(set)
    for net, members in design.nets.items():
        if net in plan.loads_added or net in plan.loads_removed:
            for inst, pin in members:
                pins[net].add((inst, pin))
    for inst, pin, net in plan.edits:
        for other in list(pins):
            pins[other].discard((inst, pin))
        pins[net].add((inst, pin))
    report = []
    for net, members in sorted(pins.items()):
        points = []
        for inst, pin in members:
            points.append(design.ports[pin] if inst == "PIN" else design.place(inst))
        if len(points) < 2:
            report.append((net, len(members) - 1, 0.0, 0.0))
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        # A half-perimeter with the usual factor for nets of more pins stands for the route.
        length = (max(xs) - min(xs) + max(ys) - min(ys)) * (1.0 if len(points) <= 3 else 1.0 + 0.04 * (len(points) - 3))
        cap = length * WIRE_FF_PER_UM + PIN_FF * (len(points) - 1)
        report.append((net, len(members) - 1, length, cap))
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", help="the map as a reStructuredText table for the plan")
    args = parser.parse_args()

    design = Design(args.def_file)
    if len(design.groups) != 64 or any(sorted(cells) != sorted(ROLES + ("tie_low_a", "tie_low_b", "tie_high"))
                                       for cells in design.groups.values()):
        print("spare_plan: the start database does not hold 64 whole spare groups", file=sys.stderr)
        return 1
    plan = build(design)
    nets = estimate(plan)
    status = 0
    with open(args.report, "w") as out:
        out.write(f"Generated by flow/spare_plan.py from {args.def_file}\n\n")
        out.write("function | cell | group | x y (um) | clock (um to driver) | reset (um to driver)\n")
        for row in plan.rows:
            x, y = row["place"]
            clock = f"{row['clock']} ({row['clock_um']:.0f})" if "clock" in row else ""
            reset = ""
            if "reset" in row:
                reset = row["reset"] + (f" ({row['reset_um']:.0f})" if row["reset_um"] is not None else "")
            out.write(f"{row['function']} | {row['cell']} | {row['group']} | {x:.0f} {y:.0f} | {clock} | {reset}\n")
        out.write("\nnet | loads | estimated length (um) | estimated load (fF)\n")
        for net, loads, length, cap in nets:
            flag = ""
            if loads > MAX_FANOUT:
                flag = "  FANOUT OVER LIMIT"
                status = 1
            if cap > MAX_CAP_FF * 0.95:
                flag += "  LOAD OVER 95% OF THE LIMIT"
                status = 1
            elif cap > MAX_CAP_FF * 0.6:
                flag += "  load over 60% of the limit"
            out.write(f"{net} | {loads} | {length:.0f} | {cap:.0f}{flag}\n")
        used = Counter(cell.rsplit("_", 1)[1] for cell in plan.used)
        out.write("\nspare cells used and left\n")
        for role in ROLES:
            total = len(design.groups)
            out.write(f"{role} | used {used[role]} | left {total - used[role]}\n")
        out.write(f"\npins rewired {len(plan.edits)}, new nets {len(plan.new_nets)}, "
                  f"nets touched {len(nets)}, scan moves {len(plan.threads)}\n")
    with open(args.edits, "w") as out:
        out.write(f"# Generated by flow/spare_plan.py from {args.def_file}\n")
        for net in sorted(plan.new_nets):
            out.write(f"eco::new_net {{{net}}}\n")
        for inst, pin, net in plan.edits:
            out.write(f"eco::wire {{{inst}}} {pin} {{{net}}}\n")
        for flop, after in plan.threads:
            out.write(f"eco::thread_after {{{flop}}} {{{after}}}\n")
        for cell, function in sorted(plan.used.items()):
            out.write(f"eco::used {{{cell}}} {{{function}}}\n")
    if args.table:
        write_table(plan, nets, args.table)
    print(open(args.report).read())
    return status


# PLAN TABLE
# A _1 cell at the slow corner adds about 4.3 ps for each fF that it drives.
PS_PER_FF = 4.3


def write_table(plan, nets, path):
    design = plan.design
    load = {net: cap for net, _, _, cap in nets}
    output_net = {}
    for inst, pin, net in plan.edits:
        role = inst.rsplit("_", 1)[-1]
        if role in OUTPUT and pin == OUTPUT[role]:
            output_net[inst] = net
    with open(path, "w") as out:
        out.write(".. Generated by flow/spare_plan.py from the routed DEF of release 1.1 (make eco2-plan-table).\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - Function\n     - Spare cell\n     - Place (um)\n     - Clock, reset and scan enable\n"
                  "     - Drives (fF, estimate)\n     - Delay at slow (ns, estimate)\n")
        for row in plan.rows:
            cell = row["cell"]
            x, y = row["place"]
            if "/" in cell:
                continue
            role = cell.rsplit("_", 1)[-1]
            net = output_net.get(cell) or (design.net(cell, OUTPUT[role]) if role == "flop" else None)
            cap = load.get(net)
            if cap is None:
                cap = sum(c for n, _, _, c in nets if n == net) if net else 0.0
            links = ""
            if role == "flop":
                links = (f"``{row['clock']}`` at {row['clock_um']:.0f} um; "
                         + (f"``{row['reset']}`` at {row['reset_um']:.0f} um" if row["reset_um"] is not None
                            else "reset tied high")
                         + f"; ``{design.net(cell, 'SCE')}``")
            out.write(f"   * - {row['function']}\n     - ``{cell}``\n     - {x:.0f}, {y:.0f}\n     - {links}\n"
                      f"     - {cap:.0f}\n     - {PS_PER_FF * cap / 1000:.2f}\n")


if __name__ == "__main__":
    sys.exit(main())
