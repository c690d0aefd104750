"""Layers whose merged shapes differ between two GDS files of one cell, by XOR (run under klayout).

With --metal-only, any changed layer other than a metal or via drawing fails, and so does no change.
"""

import argparse
import os
import re
import sys

import klayout.db as db

NAMES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
ROUTING = re.compile(r"^(M[1-9]|V[0-9]) drawing$")


def layer_names(path):
    names = {}
    with open(path) as stream:
        for match in re.finditer(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]+)</name>", stream.read()):
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("top")
    parser.add_argument("--metal-only", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    names = layer_names(NAMES)
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(arguments.top) is None:
            print(f"gds_layer_diff: {path} has no cell {arguments.top}")
            return 2
        layouts.append(layout)
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # Hierarchical regions, so that the slices' identical cells are compared once
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    changed = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            cell = layout.cell(arguments.top)
            regions.append(db.Region(cell.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        name = names.get((layer, datatype), "")
        if difference.is_empty():
            print(f"{layer:3d}/{datatype:<3d} {name:22s} unchanged")
        else:
            changed.append(name or f"{layer}/{datatype}")
            print(f"{layer:3d}/{datatype:<3d} {name:22s} CHANGED, {difference.area() / 1e6:.4f} um2 in {difference.count()} pieces")
    print(f"gds_layer_diff: {len(changed)} layers differ: {', '.join(changed) if changed else 'none'}")

    if arguments.metal_only:
        others = [name for name in changed if not ROUTING.match(name)]
        if others:
            print(f"gds_layer_diff: FAIL, layers other than metal and vias changed: {', '.join(others)}")
            return 1
        if not changed:
            print("gds_layer_diff: FAIL, no layer changed")
            return 1
        print("gds_layer_diff: PASS, only metal and via layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
