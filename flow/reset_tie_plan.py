#!/usr/bin/env python3
import argparse
import math
import re
import sys

FANOUT_LIMIT = 8
RESET_PIN = "RESET_B"


# Registers are paired by their source name, the part of the instance name before '$', since synthesis
# names a register after its reset style too.
def source_name(instance):
    return instance.replace("\\", "").split("$")[0]


def read_netlist(path):
    """Return the source names of registers whose reset the netlist ties high, and of all registers."""
    text = open(path).read()
    high_nets = set()
    registers = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        pins = {pin: net.strip() for pin, net in pins.items()}
        if master.startswith("sg13g2_tiehi"):
            high_nets.add(pins.get("L_HI"))
        if RESET_PIN in pins:
            registers[source_name(name)] = pins[RESET_PIN]
    tied = {name for name, net in registers.items() if net in high_nets or net == "1'b1" or net == "1'h1"}
    return tied, set(registers)


def read_def(path):
    """Return components (name -> master, x, y) and nets (name -> list of (instance, pin))."""
    components = {}
    nets = {}
    section = None
    statement = ""
    units = 1000
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if not words or words[0] != "-":
            continue
        if section == "components":
            location = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
            x, y = (int(location.group(1)) / units, int(location.group(2)) / units) if location else (None, None)
            components[words[1]] = (words[2], x, y)
        else:
            pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
            nets[words[1]] = [(instance, pin) for instance, pin in pins if instance != "PIN"]
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start layout")
    parser.add_argument("--netlist", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--edits", required=True, help="Tcl edits for the metal-only ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tied, new_registers = read_netlist(args.netlist)
    components, nets = read_def(args.def_file)

    # RESET NETS OF THE START LAYOUT
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    high_ties = {}
    for name, (master, x, y) in components.items():
        if master.startswith("sg13g2_tiehi") and re.fullmatch(r"spare_\d+_tie_high", name):
            high_ties[name] = (pin_net.get((name, "L_HI")), x, y)
    start_tied = set()
    start_registers = {}
    for (instance, pin), net in pin_net.items():
        if pin != RESET_PIN:
            continue
        start_registers[source_name(instance)] = instance
        drivers = [components[other][0] for other, other_pin in nets[net] if other_pin == "L_HI" and other in components]
        if any(master.startswith("sg13g2_tiehi") for master in drivers):
            start_tied.add(source_name(instance))

    report = []
    faults = 0
    missing = sorted(new_registers - set(start_registers))
    for name in missing:
        report.append(f"fault: register {name} of the new netlist is not in the start layout")
        faults += 1
    for name in sorted(start_tied - tied):
        if name in new_registers:
            report.append(f"fault: register {name} needs a reset net that a metal-only change cannot add")
            faults += 1

    # NEAREST SPARE HIGH TIE
    # A register that the new netlist ties high while the layout drives its reset from a reset net moves
    # its pin to the high tie of the nearest spare group with a free load.
    loads = {tie: len(nets.get(net, [])) - 1 for tie, (net, _, _) in high_ties.items()}
    edits = []
    for name in sorted(tied - start_tied):
        if name not in start_registers:
            continue
        instance = start_registers[name]
        _, x, y = components[instance]
        choices = sorted((math.hypot(tx - x, ty - y), tie) for tie, (_, tx, ty) in high_ties.items()
                         if loads[tie] < FANOUT_LIMIT)
        if not choices:
            report.append(f"fault: no spare high tie with a free load for {instance}")
            faults += 1
            continue
        distance, tie = choices[0]
        loads[tie] += 1
        net = high_ties[tie][0]
        old_net = pin_net[(instance, RESET_PIN)]
        edits.append(f"eco::wire {{{instance}}} {RESET_PIN} {{{net}}}")
        report.append(f"tie {instance} {RESET_PIN}: from {old_net} to {net} ({distance:.0f} um)")

    if not edits:
        report.append("fault: the new netlist ties no reset that the start layout drives")
        faults += 1
    report.append(f"resets tied {len(edits)}, spare ties used {sum(1 for tie in loads if loads[tie] > len(nets.get(high_ties[tie][0], [])) - 1)}, faults {faults}")

    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    with open(args.edits, "w") as out:
        out.write("\n".join(edits) + "\n")
    print("\n".join(report))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
