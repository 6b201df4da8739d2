#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w$\[\]]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
SYMMETRIC = {"sg13g2_and2", "sg13g2_and3", "sg13g2_and4", "sg13g2_nand2", "sg13g2_nand3", "sg13g2_nand4",
             "sg13g2_or2", "sg13g2_or3", "sg13g2_or4", "sg13g2_nor2", "sg13g2_nor3", "sg13g2_nor4",
             "sg13g2_xor2", "sg13g2_xnor2"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "COUT", "SUM"}

# Plain flops of synthesis and their scan twins, as the layout swaps them.
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


class Failure(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Names are kept without the escape. The layout database escapes the brackets of a name that was
# escaped in Verilog, and keeps those of a bus bit.
ESCAPED = set()


def database_name(name):
    if name in ESCAPED:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.signatures = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in CELL.findall(text):
            pins = {}
            for pin, net in PIN.findall(body):
                if net:
                    if net.startswith("\\"):
                        ESCAPED.add(plain(net))
                    pins[pin] = plain(net)
            if name.startswith("\\"):
                ESCAPED.add(plain(name))
            name = plain(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise Failure(f"{path}: net {plain(net)} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise Failure(f"{path}: no cells read")

    @staticmethod
    def is_output(master, pin):
        if master.startswith("RM_"):
            return pin.startswith("A_DOUT")
        return pin in OUTPUT_PINS

    # STRUCTURAL SIGNATURES
    # Two nets with equal signatures compute the same function of the same registers, ports and macro
    # pins. Buffers and delay cells are seen through, drive strengths are ignored, and the inputs of
    # symmetric gates are unordered, because the layout's repairs buffer, resize and swap pins.
    def signature(self, net, table):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if self.ports.get(current) == "input" or current not in self.driver:
                self.signatures[current] = table.setdefault(("port", current), len(table))
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            base = re.sub(r"_\d+$", "", master)
            if re.match(r"sg13g2_s?dfrbpq", master) or master.startswith("RM_") or "lgcp" in master:
                key = ("leaf", cell if not master.startswith("RM_") else f"{cell}/{pin}")
                self.signatures[current] = table.setdefault(key, len(table))
                stack.pop()
                continue
            if base.startswith("sg13g2_tie"):
                self.signatures[current] = table.setdefault(("tie", base), len(table))
                stack.pop()
                continue
            inputs = [(name, net) for name, net in pins.items() if not self.is_output(master, name)]
            if base in ("sg13g2_buf", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2", "sg13g2_dlygate4sd3"):
                source = inputs[0][1]
                if source in self.signatures:
                    self.signatures[current] = self.signatures[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            missing = [source for _, source in inputs if source not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            if base in SYMMETRIC:
                key = (base, pin, tuple(sorted(self.signatures[source] for _, source in inputs)))
            else:
                # Only the and-or families have interchangeable inputs within a group (A1 and A2).
                # Elsewhere, as in a mux's A0 and A1, every pin keeps its own name.
                groups = defaultdict(list)
                for name, source in inputs:
                    group = re.sub(r"\d+$", "", name) if re.match(r"sg13g2_[ao]\d", base) else name
                    groups[group].append(self.signatures[source])
                key = (base, pin, tuple(sorted((group, tuple(sorted(values))) for group, values in groups.items())))
            self.signatures[current] = table.setdefault(key, len(table))
            stack.pop()
        return self.signatures[net]

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if re.match(r"sg13g2_s?dfrbpq_", master)}

    def clock_gates(self):
        return {name for name, (master, _) in self.cells.items() if re.match(r"sg13g2_s?lgcp_", master)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--out", required=True, help="edits for the layout session")
    parser.add_argument("--prefix", default="eco1_")
    args = parser.parse_args()

    start = Netlist(args.start)
    new = Netlist(args.new)

    # REGISTERS AND CLOCK GATES
    start_registers = start.registers()
    new_registers = new.registers()
    lost = sorted(r for r in start_registers - new_registers if not r.startswith("scan_out_flop_"))
    if lost:
        raise Failure(f"{len(lost)} registers of the start are not in the new netlist, such as {plain(lost[0])}")
    added = sorted(new_registers - start_registers)
    if not added:
        raise Failure("the new netlist adds no register")
    if new.clock_gates() != start.clock_gates():
        raise Failure("the clock gates differ: "
                      + ", ".join(plain(g) for g in sorted(new.clock_gates() ^ start.clock_gates())))

    edits = []
    copied = {}
    counts = defaultdict(int)

    # Every net of the start by its signature, so that a cone stops where the start already computes
    # the same function.
    table = {}
    existing = {}
    for net in start.driver:
        existing.setdefault(start.signature(net, table), net)
    reused = set()

    # Verilog keeps cells and nets in one name space, so the copies' names say which they are.
    def new_net(net):
        return args.prefix + "net" + plain(net).replace("[", "_").replace("]", "_")

    def start_port_net(port):
        """The port's net in the start, or the net behind its input buffer."""
        loads = start.loads.get(port, [])
        if len(loads) == 1 and start.cells[loads[0][0]][0].startswith("sg13g2_buf_"):
            buffer = loads[0][0]
            return start.cells[buffer][1]["X"]
        if not loads:
            raise Failure(f"port {port} reads nothing in the start")
        return port

    def source(net):
        """Net in the edited database that carries the new netlist's net."""
        if new.ports.get(net) == "input":
            return ("start", database_name(start_port_net(net)))
        if net not in new.driver:
            raise Failure(f"net {plain(net)} of the new netlist has no driver")
        cell, pin = new.driver[net]
        master, pins = new.cells[cell]
        if cell in start_registers:
            return ("start", database_name(start.cells[cell][1][pin]))
        if cell in added:
            return ("new", new_net(net))
        if master.startswith("RM_"):
            if cell not in start.cells:
                raise Failure(f"macro {plain(cell)} is not in the start")
            return ("start", database_name(start.cells[cell][1][pin]))
        if re.match(r"sg13g2_s?lgcp_", master):
            raise Failure(f"a data cone reaches the clock gate {plain(cell)}")
        same = existing.get(new.signature(net, table))
        if same is not None:
            reused.add(same)
            return ("start", database_name(same))
        copy(cell)
        return ("new", new_net(net))

    def copy(cell):
        if cell in copied:
            return
        master, pins = new.cells[cell]
        name = args.prefix + "cell" + plain(cell).replace("[", "_").replace("]", "_")
        copied[cell] = name
        counts[master] += 1
        edits.append(f"eco::cell {{{name}}} {master}")
        for pin, net in sorted(pins.items()):
            if Netlist.is_output(master, pin):
                edits.append(f"eco::connect {{{name}}} {pin} new {{{new_net(net)}}}")
            else:
                kind, target = source(net)
                edits.append(f"eco::connect {{{name}}} {pin} {kind} {{{target}}}")

    # NEW REGISTERS
    # Each takes the clock, reset and scan enable of a register of the start that shares its clock net
    # and reset in the new netlist, and joins that register's scan chain right ahead of it.
    def reset_kind(pins):
        net = pins.get("RESET_B")
        if net in new.driver and new.cells[new.driver[net][0]][0].startswith("sg13g2_tie"):
            return "none"
        return net

    peers = defaultdict(list)
    for register in sorted(start_registers & new_registers):
        pins = new.cells[register][1]
        peers[(pins.get("CLK"), reset_kind(pins))].append(register)

    used = defaultdict(int)
    for register in added:
        master, pins = new.cells[register]
        if master not in SCAN_TWIN:
            raise Failure(f"register {plain(register)} is a {master}, which has no scan twin")
        candidates = peers.get((pins.get("CLK"), reset_kind(pins)))
        if not candidates:
            raise Failure(f"register {plain(register)} has no register of the start on its clock and reset")

        def score(peer):
            shared = 0
            for a, b in zip(plain(peer), plain(register)):
                if a != b:
                    break
                shared += 1
            return shared

        best = max(score(peer) for peer in candidates)
        closest = [peer for peer in candidates if score(peer) == best]
        sibling = closest[used[best, closest[0]] % len(closest)]
        used[best, closest[0]] += 1
        counts[SCAN_TWIN[master]] += 1
        name = database_name(register)
        edits.append(f"eco::flop {{{name}}} {SCAN_TWIN[master]} {{{database_name(sibling)}}}")
        edits.append(f"eco::connect {{{name}}} Q new {{{new_net(pins['Q'])}}}")
        kind, target = source(pins["D"])
        edits.append(f"eco::connect {{{name}}} D {kind} {{{target}}}")
        print(f"register {plain(register)}: scan twin {SCAN_TWIN[master]}, beside {plain(sibling)}")

    # Registers of the new netlist take their Q net's name without the prefix, as synthesis named it.
    renamed = []
    for register in added:
        q = new.cells[register][1]["Q"]
        renamed.append(f"eco::name_net {{{new_net(q)}}} {{{database_name(q)}}}")

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco_netlist.py from {args.start} and {args.new}\n")
        out.write("\n".join(edits + renamed) + "\n")

    print(f"new registers {len(added)}")
    print(f"cells copied {len(copied)}")
    print(f"nets of the start reused {len(reused)}")
    for master in sorted(counts):
        print(f"  {master} {counts[master]}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"eco_netlist: {failure}", file=sys.stderr)
        sys.exit(1)
