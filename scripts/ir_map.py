#!/usr/bin/env python3
"""Picture of the top's static drop on one rail, from sign-off's IR results."""

import argparse
import collections
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources  # noqa: E402

LIMIT_MV = 10.5
SUPPLY_V = 0.7
PAD_HALF = float(bump_sources.PAD) / 2
STEPS = 14
PANEL_STEP = 330.0
BAR_UM_PER_AMP = 4000.0
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_blocks(paths):
    blocks = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END\s+PROPERTYDEFINITIONS\b", "", text, flags=re.M | re.S)
        found = 0
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) and size:
                blocks[name] = (float(size[1]), float(size[2]))
                found += 1
        if not found:
            sys.exit(f"ir_map: {path} has no block macro with a size")
    return blocks


# The die outline and the places of the block instances, in um
def read_def(path, blocks):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\b(.*?);", text, re.M | re.S)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"ir_map: {path} lacks UNITS, DIEAREA or COMPONENTS")
    scale = int(units[1])

    outline = [(int(x) / scale, int(y) / scale) for x, y in POINT.findall(die[1])]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(outline) < 4:
        sys.exit(f"ir_map: {path} has a DIEAREA of {len(outline)} points")

    placed = {}
    for statement in section[1].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in blocks:
            continue
        match = PLACEMENT.search(statement)
        if not match:
            sys.exit(f"ir_map: {path}: {words[1]} is not placed")
        width, height = blocks[words[2]]
        if match[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed[words[1]] = (words[2], int(match[1]) / scale, int(match[2]) / scale, width, height)
    missing = set(blocks) - {master for master, *_ in placed.values()}
    if missing:
        sys.exit(f"ir_map: {path} places no instance of {', '.join(sorted(missing))}")
    return outline, placed


def read_drops(folder, net, slice_names):
    cells = collections.defaultdict(float)
    slices = {}
    with open(f"{folder}/{net}.voltage.csv") as stream:
        rows = csv.reader(stream)
        next(rows)
        for row in rows:
            volts = float(row[5])
            drop_mv = 1e3 * ((SUPPLY_V - volts) if net == "VDD" else volts)
            if row[0] in slice_names:
                slices[row[0]] = drop_mv
                continue
            key = (int(float(row[3]) // 3), int(float(row[4]) // 3))
            cells[key] = max(cells[key], drop_mv)
    missing = set(slice_names) - set(slices)
    if missing:
        sys.exit(f"ir_map: {folder}/{net}.voltage.csv has no node of {', '.join(sorted(missing))}")
    return cells, slices


# Sign-off feeds a slice at the middle of each M6 supply pin, so the current
# of a pin is the sum over the edges that meet at that middle.
def read_pin_currents(folder, net, slices):
    middles = {round(x + width / 2, 3) for x, _, width, _ in slices.values()}
    pins = collections.defaultdict(float)
    with open(f"{folder}/{net}.current.csv") as stream:
        rows = csv.reader(stream)
        next(rows)
        for row in rows:
            for first in (0, 3):
                x = round(float(row[first + 1]), 3)
                if row[first] == "M6" and x in middles:
                    pins[(x, float(row[first + 2]))] += float(row[6])
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the slice or of an SRAM")
    parser.add_argument("--out", required=True)
    parser.add_argument("panels", nargs="+", help="TITLE=IR_FOLDER")
    args = parser.parse_args()

    # Layout and bumps
    settings = bump_sources.read_settings()
    blocks = read_blocks(args.lef)
    slice_master = settings["slice_master"][0]
    unread = {settings[key][0] for key in ("slice_master", "book_master", "template_master")} - set(blocks)
    if unread:
        sys.exit(f"ir_map: no --lef gives {', '.join(sorted(unread))}")
    die, placed = read_def(args.def_file, blocks)
    slices = {name: place[1:] for name, place in placed.items() if place[0] == slice_master}
    srams = [place[1:] for name, place in placed.items() if place[0] != slice_master]
    if not slices:
        sys.exit(f"ir_map: {args.def_file} places no {slice_master}")
    try:
        pads = {rail: [(float(x), float(y)) for x, y in centres]
                for rail, centres in bump_sources.pads(settings).items()}
    except bump_sources.BumpError as error:
        sys.exit(f"ir_map: {error}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    heat = [layout.layer(100 + step, 0) for step in range(STEPS)]
    outline, own_pad, other_pad, bars, text, sram = (layout.layer(number, 0) for number in range(1, 7))

    def box(layer, x0, y0, x1, y1):
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def label(x, y, words, size=5.0):
        shape = db.DText(words, db.DTrans(float(x), float(y)))
        shape.size = size
        top.shapes(text).insert(shape)

    def shade(drop_mv):
        return heat[max(0, min(STEPS - 1, int(drop_mv / LIMIT_MV * STEPS)))]

    # Panels
    for index, panel in enumerate(args.panels):
        title, folder = panel.split("=", 1)
        shift = index * PANEL_STEP
        top.shapes(outline).insert(db.DPolygon([db.DPoint(x + shift, y) for x, y in die]))
        cells, drops = read_drops(folder, args.net, slices)
        for (column, row), drop_mv in cells.items():
            box(shade(drop_mv), shift + 3 * column, 3 * row, shift + 3 * column + 3, 3 * row + 3)
        for name, (x0, y0, width, height) in slices.items():
            box(shade(drops[name]), shift + x0, y0, shift + x0 + width, y0 + height)
            label(shift + x0 + 58, y0 + 3, "%s %.2f mV" % (name.replace("u_slice", "S"), drops[name]))
        for x0, y0, width, height in srams:
            box(sram, shift + x0, y0, shift + x0 + width, y0 + height)
        for (x, y), amps in read_pin_currents(folder, args.net, slices).items():
            box(bars, shift + x, y - 0.7, shift + x + BAR_UM_PER_AMP * amps, y + 0.7)
        other = "VDD" if args.net == "VSS" else "VSS"
        for rail, layer in ((args.net, own_pad), (other, other_pad)):
            for x, y in pads[rail]:
                box(layer, shift + x - PAD_HALF, y - PAD_HALF, shift + x + PAD_HALF, y + PAD_HALF)
        label(shift + 205, 190, title, 6.0)
        label(shift + 205, 178, "worst %s %.2f mV" % (args.net, max(drops.values())), 6.0)

    # Scale
    scale_x = PANEL_STEP * len(args.panels)
    for step in range(STEPS):
        box(heat[step], scale_x, 10 + 12 * step, scale_x + 10, 22 + 12 * step)
    label(scale_x + 13, 12, "0", 6.0)
    label(scale_x + 13, 12 * STEPS, "%.1f mV" % LIMIT_MV, 6.0)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def style(layer, fill, frame, hollow=False, width=1):
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for step in range(STEPS):
        level = step / (STEPS - 1)
        red = int(255 * min(1.0, 2 * level))
        blue = int(255 * min(1.0, 2 * (1 - level)))
        green = int(217 * (1 - abs(2 * level - 1)))
        style(heat[step], (red << 16) | (green << 8) | blue, (red << 16) | (green << 8) | blue)
    style(sram, 0xffffff, 0x000000, width=2)
    style(outline, 0x000000, 0x000000, hollow=True, width=2)
    style(bars, 0xffffff, 0x000000)
    style(own_pad, 0x000000, 0x000000, hollow=True, width=3)
    style(other_pad, 0x808080, 0x808080, hollow=True)
    style(text, 0x000000, 0x000000)
    view.zoom_box(db.DBox(-5, -5, scale_x + 40, 217))
    view.save_image(args.out, 1800, 560)


if __name__ == "__main__":
    main()
