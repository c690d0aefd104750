"""Layers whose merged shapes differ between two GDS files of one cell, by XOR (run under klayout)."""

import os
import re
import sys

import klayout.db as db

NAMES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")


def layer_names(path):
    names = {}
    with open(path) as stream:
        for match in re.finditer(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]+)</name>", stream.read()):
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()
    return names


def main(before_path, after_path, top):
    names = layer_names(NAMES)
    before = db.Layout()
    before.read(before_path)
    after = db.Layout()
    after.read(after_path)
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    changed = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout in (before, after):
            index = layout.find_layer(layer, datatype)
            cell = layout.cell(top)
            region = db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()
            regions.append(region.merged())
        difference = regions[0] ^ regions[1]
        name = names.get((layer, datatype), "")
        if difference.is_empty():
            print(f"{layer:3d}/{datatype:<3d} {name:22s} unchanged")
        else:
            changed += 1
            print(f"{layer:3d}/{datatype:<3d} {name:22s} CHANGED, {difference.area() / 1e6:.4f} um2 in {difference.count()} pieces")
    print(f"gds_layer_diff: {changed} layers differ")
    return changed


if __name__ == "__main__":
    main(*sys.argv[1:4])
