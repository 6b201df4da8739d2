#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Spare cells wait for a later metal-only change, so their outputs drive nothing by design.
SPARE = re.compile(r"^spare_")
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            found = re.search(r"\bCLASS\s+([^;]+);", body)
            outputs = []
            for pin, pin_body in re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body,
                                            re.S | re.M):
                if re.search(r"\bDIRECTION\s+OUTPUT\b", pin_body) and not re.search(r"\bUSE\s+(POWER|GROUND)\b",
                                                                                     pin_body):
                    outputs.append(pin)
            masters[name] = (" ".join(found.group(1).split()) if found else "", outputs)
    return masters


def section(text, name):
    found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}", text, re.S | re.M)
    if not found:
        raise DefError(f"no {name} section")
    return int(found.group(1)), found.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    try:
        text = Path(args.def_file).read_text()
        count, body = section(text, "COMPONENTS")
        components = dict((name, master) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M))
        if len(components) != count:
            raise DefError(f"COMPONENTS announces {count} and holds {len(components)}")
        count, body = section(text, "NETS")
        nets = [entry for entry in body.split(";") if entry.strip()]
        if len(nets) != count:
            raise DefError(f"NETS announces {count} and holds {len(nets)}")
    except DefError as error:
        print(f"unloaded outputs: FAIL {args.def_file}: {error}")
        return 1

    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        print(f"unloaded outputs: FAIL masters missing from the LEFs: {', '.join(unknown[:5])}")
        return 1

    # LOADS OF EVERY DRIVEN PIN
    # A pin counts as loaded when its net reaches another instance pin or a port.
    loaded = set()
    connected = set()
    for entry in nets:
        head = entry.split("+", 1)[0]
        pins = CONNECTION.findall(head)
        for inst, pin in pins:
            connected.add((inst, pin))
            if len(pins) > 1:
                loaded.add((inst, pin))

    failures = Counter()
    listed = []
    spares = 0
    for name, master in components.items():
        kind, outputs = masters[master]
        if kind in SKIPPED_CLASSES or not outputs:
            continue
        if SPARE.match(name):
            spares += 1
            continue
        idle = [pin for pin in outputs if (name, pin) not in loaded]
        if idle:
            state = "unconnected" if all((name, pin) not in connected for pin in idle) else "without a load"
            failures[master] += 1
            listed.append(f"{name} ({master}) {', '.join(idle)} {state}")

    for line in listed[:40]:
        print(f"unloaded outputs: FAIL {line}")
    if len(listed) > 40:
        print(f"unloaded outputs: FAIL and {len(listed) - 40} more")
    summary = ", ".join(f"{master} {number}" for master, number in failures.most_common())
    print(f"unloaded outputs: {len(listed)} cells with an output that drives nothing"
          f"{' (' + summary + ')' if summary else ''}, {spares} spare cells left out, "
          f"{len(components)} components read")
    return 1 if listed else 0


if __name__ == "__main__":
    sys.exit(main())
