#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_liberty, read_verilog  # noqa: E402


class ChainError(Exception):
    pass


def forward(netlist, library, net):
    """Scan inputs that a net reaches through buffers, inverters and lockup latches."""
    found, seen = [], set()
    frontier = [(net, False, 0)]
    while frontier:
        net, inverted, latches = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell = library[netlist.cells[instance]]
            if cell.scan_in == pin:
                found.append((instance, inverted, latches))
                continue
            follower = cell.follower()
            if follower and follower[0] == pin:
                output = netlist.pins[instance].get(cell.outputs()[0])
                if output is not None:
                    frontier.append((output, inverted ^ follower[1], latches))
            elif pin in cell.latch_data and len(cell.outputs()) == 1:
                output = netlist.pins[instance].get(cell.outputs()[0])
                if output is not None:
                    frontier.append((output, inverted, latches + 1))
    return found


def buffered(netlist, library, net):
    """A net and every net that buffers and pairs of inverters copy it to."""
    seen, frontier = set(), [(net, False)]
    while frontier:
        net, inverted = frontier.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for instance, pin in netlist.loads.get(net, []):
            cell = library[netlist.cells[instance]]
            follower = cell.follower()
            if follower and follower[0] == pin:
                frontier.append((netlist.pins[instance][cell.outputs()[0]], inverted ^ follower[1]))
    return {net for net, inverted in seen if not inverted}


def reaches_port(netlist, library, net, port_net, scan_enable_nets):
    """True if the net reaches the port through buffers and one gate that scan_en also drives."""
    frontier, seen = [(net, 0)], set()
    while frontier:
        net, gates = frontier.pop()
        if net == port_net:
            return True
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell = library[netlist.cells[instance]]
            outputs = cell.outputs()
            if len(outputs) != 1 or cell.clock_pins or cell.latch_enables:
                continue
            output = netlist.pins[instance].get(outputs[0])
            if output is None:
                continue
            if cell.follower():
                frontier.append((output, gates))
            elif gates == 0 and scan_enable_nets & set(netlist.pins[instance].values()):
                frontier.append((output, 1))
    return False


def trace_chain(netlist, library, chain, scan_enable_nets):
    start = netlist.port_nets.get(("scan_in", chain))
    end = netlist.port_nets.get(("scan_out", chain))
    if start is None or end is None:
        raise ChainError(f"the netlist has no port scan_in[{chain}] or scan_out[{chain}]")
    net, members, inverted, latches = start[0], [], False, 0
    while True:
        found = forward(netlist, library, net)
        if len(found) > 1:
            names = ", ".join(instance for instance, _, _ in found[:3])
            raise ChainError(f"chain {chain} forks after {len(members)} flops into {names}")
        if not found:
            break
        instance, flipped, passed = found[0]
        if instance in members:
            raise ChainError(f"chain {chain} loops back to {instance}")
        members.append(instance)
        inverted ^= flipped
        latches += passed
        cell = library[netlist.cells[instance]]
        net = netlist.pins[instance].get("Q") or netlist.pins[instance].get(cell.outputs()[0])
        if net is None:
            raise ChainError(f"chain {chain} stops at {instance}, whose output is open")
    if not members:
        raise ChainError(f"scan_in[{chain}] reaches no scan flop")
    if not reaches_port(netlist, library, net, end[0], scan_enable_nets):
        raise ChainError(f"chain {chain} stops after {len(members)} flops at {members[-1]}, "
                         f"which does not reach scan_out[{chain}]")
    return members, inverted, latches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default=None)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log", help="where the simulation's output is kept")
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        print("scan shift: FAIL, cannot run: no simulator command after --")
        return 2

    # CHAINS FROM THE NETLIST
    try:
        library = read_liberty(args.liberty)
        netlist = read_verilog(args.netlist, args.top)
        netlist.connect(library)
        scan_enable = netlist.port_nets.get(("scan_en", None))
        if scan_enable is None:
            raise ChainError("the netlist has no port scan_en")
        scan_enable_nets = buffered(netlist, library, scan_enable[0])
        chains = [trace_chain(netlist, library, chain, scan_enable_nets) for chain in range(args.chains)]
    except (OSError, NetlistError) as error:
        print(f"scan shift: FAIL, cannot run: {error}")
        return 2
    except ChainError as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    lengths = [len(members) for members, _, _ in chains]
    on_chains = {instance for members, _, _ in chains for instance in members}
    flops = [instance for instance, master in netlist.cells.items() if library[master].clock_pins]
    off_chains = sorted(set(flops) - on_chains)
    print(f"chains: {', '.join(str(length) for length in lengths)} flops, "
          f"{sum(latches for _, _, latches in chains)} lockup latches, {len(off_chains)} flops on no chain")
    for instance in off_chains[:10]:
        print(f"  on no chain: {instance} ({netlist.cells[instance]})")

    # SHIFT
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+inverted{chain}" for chain, (_, inverted, _) in enumerate(chains) if inverted]
    plusargs.append(f"+seed={args.seed}")
    try:
        run = subprocess.run(command + plusargs, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"scan shift: FAIL, cannot run the simulator: {error}")
        return 2
    output = run.stdout + run.stderr
    if args.log:
        Path(args.log).write_text(output)

    results = {}
    for match in re.finditer(r"SCAN CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) "
                             r"unknown (\d+) first_miss (-?\d+)", output):
        chain, length, compared, mismatches, unknown, first_miss = map(int, match.groups())
        results[chain] = (length, compared, mismatches, unknown, first_miss)
    if run.returncode != 0 or "SCAN SHIFT DONE" not in output or sorted(results) != list(range(args.chains)):
        tail = "\n".join(output.strip().splitlines()[-15:])
        print(f"scan shift: FAIL, the simulation did not finish (exit {run.returncode})\n{tail}")
        return 2

    failed = False
    for chain in range(args.chains):
        length, compared, mismatches, unknown, first_miss = results[chain]
        if length != lengths[chain] or compared < length or mismatches:
            failed = True
            where = f", first at bit {first_miss}" if first_miss >= 0 else ""
            print(f"  chain {chain}: {mismatches} of {compared} bits wrong, {unknown} unknown{where}")
    if off_chains:
        failed = True
    if max(lengths) - min(lengths) > 1:
        failed = True
        print(f"  chains differ by {max(lengths) - min(lengths)} flops")
    bits = min(result[1] for result in results.values())
    verdict = "FAIL" if failed else "PASS"
    print(f"scan shift: {verdict}, {args.chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{bits} bits or more shifted through each, "
          f"{sum(result[2] for result in results.values())} wrong")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
