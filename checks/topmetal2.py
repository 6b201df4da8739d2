#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LAYER_NAME = "TopMetal2"
DEF_SECTIONS = ("PINS", "NETS", "SPECIALNETS", "VIAS", "FILLS", "BLOCKAGES")


def layer_numbers(map_file):
    """GDS layer and datatypes that the kit's layer map gives the layer."""
    numbers, datatypes = set(), set()
    for line in Path(map_file).read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and not line.startswith("#") and (words[0] == LAYER_NAME or
                                                             words[1].split("/")[0] == LAYER_NAME):
            numbers.add(int(words[-2]))
            datatypes.add(int(words[-1]))
    if len(numbers) != 1:
        raise ValueError(f"{map_file} gives {LAYER_NAME} the layers {sorted(numbers) or 'none'}")
    return numbers.pop(), sorted(datatypes)


def gds_shapes(path, layer):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if not tops:
        raise ValueError(f"{path} has no top cell")
    found = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                found[(info.layer, info.datatype, top.name)] += 1
                shapes.next()
    return found, [top.name for top in tops]


def def_references(path):
    text = Path(path).read_text()
    if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        raise ValueError(f"{path} is not a DEF")
    found = Counter()
    for section in DEF_SECTIONS:
        block = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
        if block:
            found[section] = len(re.findall(rf"(?<![\w/]){LAYER_NAME}(?![\w/])", block.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="GDS or DEF files")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer map")
    args = parser.parse_args()

    try:
        layer, datatypes = layer_numbers(args.layer_map)
    except (OSError, ValueError) as error:
        print(f"topmetal2: FAIL, cannot run: {error}")
        return 2
    print(f"{LAYER_NAME} is GDS layer {layer} (datatypes {', '.join(map(str, datatypes))} in the map); "
          f"every datatype of layer {layer} counts")

    total = 0
    for path in args.layouts:
        try:
            if path.endswith((".def", ".def.gz")):
                found = def_references(path)
                detail = ", ".join(f"{section} {count}" for section, count in found.items() if count)
            else:
                found, tops = gds_shapes(path, layer)
                detail = ", ".join(f"{number}/{datatype} in {top} {count}"
                                   for (number, datatype, top), count in sorted(found.items()))
        except (OSError, ValueError, RuntimeError, ImportError) as error:
            print(f"topmetal2: FAIL, cannot run on {path}: {error}")
            return 2
        shapes = sum(found.values())
        total += shapes
        print(f"  {path}: {shapes} {LAYER_NAME} shapes{', ' + detail if detail else ''}")

    verdict = "PASS" if total == 0 else "FAIL"
    print(f"topmetal2: {verdict}, {total} {LAYER_NAME} shapes in {len(args.layouts)} layouts")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
