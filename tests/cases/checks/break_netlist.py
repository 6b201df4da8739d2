#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))
from netlist import read_liberty, read_verilog  # noqa: E402


def instance_text(text, name):
    reference = re.escape("\\" + name + " ") if re.search(r"[^\w$]", name) else re.escape(name) + r"\b"
    match = re.search(r"(\w+)\s+(" + reference + r")\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        sys.exit(f"break_netlist: instance {name} not found")
    return match


def tie_pin(text, name, pin, value):
    match = instance_text(text, name)
    body, count = re.subn(r"\.\s*" + pin + r"\s*\((?:[^()]*)\)", f".{pin}({value})", match.group(3))
    if count != 1:
        sys.exit(f"break_netlist: {name} has no pin {pin}")
    return text[:match.start(3)] + body + text[match.end(3):]


def pin_net(match, pin):
    return re.search(r"\.\s*" + pin + r"\s*\(([^()]*)\)", match.group(3)).group(1)


def drivers_of_port(netlist, library, prefix):
    """Flops whose output reaches a port of this name through buffers."""
    found = []
    for (name, index), (net, direction) in netlist.port_nets.items():
        if name != prefix or direction != "output":
            continue
        while netlist.drivers.get(net):
            instance, pin = netlist.drivers[net][0]
            cell = library[netlist.cells[instance]]
            if cell.clock_pins:
                found.append(instance)
                break
            follower = cell.follower()
            if not follower:
                break
            net = netlist.pins[instance][follower[0]]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["ungate", "unreset", "cut_scan", "hold_scan"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="u_lab_buffer.", help="ungate: instances whose gates are removed")
    parser.add_argument("--port", help="unreset: output whose flops lose their reset")
    parser.add_argument("--reset-prefix", default="u_line_timing.",
                        help="unreset without --port: instances whose flops lose their reset")
    parser.add_argument("--position", type=int, default=100, help="cut_scan, hold_scan: which scan flop")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    netlist = read_verilog(args.netlist)
    netlist.connect(library)
    text = Path(args.netlist).read_text()
    changed = []

    # Each gate under the prefix becomes a buffer, so its registers see the free-running clock.
    if args.fault == "ungate":
        for name, master in netlist.cells.items():
            cell = library[master]
            if cell.clock_gate and name.startswith(args.prefix):
                match = instance_text(text, name)
                clock, output = pin_net(match, cell.gate_clock), pin_net(match, cell.gate_output)
                buffer = f"sg13g2_buf_1 {match.group(2)} (.A({clock}), .X({output}));"
                text = text[:match.start()] + buffer + text[match.end():]
                changed.append(name)

    # The flops start unknown and are never cleared. The output bank also loads zero through its data
    # path during reset, so by default the line control loses its reset instead.
    elif args.fault == "unreset":
        if args.port:
            victims = drivers_of_port(netlist, library, args.port)
        else:
            victims = [name for name, master in netlist.cells.items()
                       if name.startswith(args.reset_prefix) and library[master].clock_pins
                       and "RESET_B" in library[master].pins]
        for name in victims:
            text = tie_pin(text, name, "RESET_B", "1'b1")
            changed.append(name)

    # One scan flop loses its scan input, or its scan enable.
    else:
        scan_flops = [name for name, master in netlist.cells.items() if library[master].scan_in]
        if len(scan_flops) <= args.position:
            sys.exit(f"break_netlist: only {len(scan_flops)} scan flops")
        name = scan_flops[args.position]
        cell = library[netlist.cells[name]]
        pin = cell.scan_in if args.fault == "cut_scan" else cell.scan_enable
        text = tie_pin(text, name, pin, "1'b0")
        changed.append(f"{name} {pin}")

    if not changed:
        sys.exit(f"break_netlist: nothing to change for {args.fault}")
    Path(args.output).write_text(text)
    print(f"break_netlist: {args.fault} changed {len(changed)} instances, first {changed[0]}")


if __name__ == "__main__":
    main()
