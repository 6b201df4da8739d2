#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_liberty, read_verilog  # noqa: E402


def clock_source(netlist, library, net):
    """Walk back from a clock pin's net through buffers and inverters to what drives it."""
    for _ in range(256):
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            port = netlist.port_of(net)
            if port and port[1] == "input":
                return "port", netlist.bit_name(port[0])
            return "undriven", netlist.bit_name(net)
        if len(drivers) > 1:
            return "contention", netlist.bit_name(net)
        instance, pin = drivers[0]
        cell = library[netlist.cells[instance]]
        if cell.clock_gate and pin == cell.gate_output:
            return "gate", instance
        follower = cell.follower()
        if follower is None:
            return "logic", f"{instance} ({cell.name})"
        net = netlist.pins[instance][follower[0]]
    return "loop", netlist.bit_name(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default=None)
    parser.add_argument("--gate-cell", action="append", default=None,
                        help="clock gate masters that count (default sg13g2_slgcp_1)")
    parser.add_argument("--target", type=float, default=90.0, help="least share of gated flops, percent")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy in the module prefix")
    args = parser.parse_args()
    gate_cells = set(args.gate_cell or ["sg13g2_slgcp_1"])

    try:
        library = read_liberty(args.liberty)
        netlist = read_verilog(args.netlist, args.top)
        netlist.connect(library)
    except (OSError, NetlistError) as error:
        print(f"clock gating: FAIL, cannot run: {error}")
        return 2
    missing = gate_cells - set(library)
    if missing:
        print(f"clock gating: FAIL, cannot run: no gate cell {', '.join(sorted(missing))} in Liberty")
        return 2

    # TRACE EVERY FLOP
    flops = gated = 0
    ungated = Counter()
    causes = Counter()
    for instance, master in netlist.cells.items():
        cell = library[master]
        if not cell.clock_pins:
            continue
        flops += 1
        kind, source = clock_source(netlist, library, netlist.pins[instance][cell.clock_pins[0]])
        if kind == "gate" and netlist.cells[source] in gate_cells:
            gated += 1
            continue
        if kind == "gate":
            kind, source = "other gate", netlist.cells[source]
        prefix = ".".join(instance.split(".")[:args.depth]) if "." in instance else "(top)"
        ungated[prefix] += 1
        causes[f"{kind} {source}" if kind != "logic" else kind] += 1

    if flops == 0:
        print(f"clock gating: FAIL, no flip-flop found in {args.netlist}")
        return 1

    share = 100.0 * gated / flops
    verdict = "PASS" if share >= args.target else "FAIL"
    print(f"clock gating: {verdict}, {share:.1f}% of {flops} flops behind {'/'.join(sorted(gate_cells))} "
          f"(target at least {args.target:g}%)")
    if ungated:
        print(f"{'ungated':>8}  module prefix")
        for prefix, count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
            print(f"{count:8d}  {prefix}")
        print(f"{'ungated':>8}  clock source")
        for cause, count in causes.most_common():
            print(f"{count:8d}  {cause}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
