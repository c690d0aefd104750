#!/usr/bin/env python3
"""Picture of the top's static drop on one rail, from sign-off's IR results."""

import argparse
import collections
import csv

import klayout.db as db
import klayout.lay as lay

LIMIT_MV = 10.5
SUPPLY_V = 0.7
DIE = [(0, 0), (0, 212.136), (202.176, 212.136), (202.176, 106.56), (294.912, 106.56), (294.912, 0)]
NOTCH_CORNER = (202.176, 106.56)
SLICE_SIZE = (89.856, 98.28)
SLICES = {"u_slice0": (2.88, 110.976), "u_slice1": (102.528, 110.976),
          "u_slice2": (2.88, 2.88), "u_slice3": (202.176, 2.88)}
SRAMS = [(103.528, 15.12, 16.72, 84.0), (151.664, 58.32, 16.72, 42.0)]
BUMP_COLUMNS = [47.808 + 49.824 * column for column in range(5)]
BUMP_ROWS = {"VDD": 20.0, "VSS": 45.0}
PAD_HALF = 8.0
STEPS = 14
PANEL_STEP = 330.0
BAR_UM_PER_AMP = 4000.0


def pads(rail):
    centres = []
    for row in range(4):
        y = BUMP_ROWS[rail] + 50.0 * row
        for x in BUMP_COLUMNS:
            if y + PAD_HALF > NOTCH_CORNER[1] and x + PAD_HALF > NOTCH_CORNER[0]:
                continue
            centres.append((x, y))
    return centres


def read_drops(folder, net):
    cells = collections.defaultdict(float)
    slices = {}
    with open(f"{folder}/{net}.voltage.csv") as stream:
        rows = csv.reader(stream)
        next(rows)
        for row in rows:
            volts = float(row[5])
            drop_mv = 1e3 * ((SUPPLY_V - volts) if net == "VDD" else volts)
            if row[0] in SLICES:
                slices[row[0]] = drop_mv
                continue
            key = (int(float(row[3]) // 3), int(float(row[4]) // 3))
            cells[key] = max(cells[key], drop_mv)
    return cells, slices


# Sign-off feeds a slice at the middle of each M6 supply pin, so the current
# of a pin is the sum over the edges that meet at that middle.
def read_pin_currents(folder, net):
    middles = {round(x + SLICE_SIZE[0] / 2, 3) for x, _ in SLICES.values()}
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
    parser.add_argument("--out", required=True)
    parser.add_argument("panels", nargs="+", help="TITLE=IR_FOLDER")
    args = parser.parse_args()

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
        top.shapes(outline).insert(db.DPolygon([db.DPoint(x + shift, y) for x, y in DIE]))
        cells, slices = read_drops(folder, args.net)
        for (column, row), drop_mv in cells.items():
            box(shade(drop_mv), shift + 3 * column, 3 * row, shift + 3 * column + 3, 3 * row + 3)
        for name, (x0, y0) in SLICES.items():
            box(shade(slices[name]), shift + x0, y0, shift + x0 + SLICE_SIZE[0], y0 + SLICE_SIZE[1])
            label(shift + x0 + 58, y0 + 3, "%s %.2f mV" % (name.replace("u_slice", "S"), slices[name]))
        for x0, y0, width, height in SRAMS:
            box(sram, shift + x0, y0, shift + x0 + width, y0 + height)
        for (x, y), amps in read_pin_currents(folder, args.net).items():
            box(bars, shift + x, y - 0.7, shift + x + BAR_UM_PER_AMP * amps, y + 0.7)
        other = "VDD" if args.net == "VSS" else "VSS"
        for rail, layer in ((args.net, own_pad), (other, other_pad)):
            for x, y in pads(rail):
                box(layer, shift + x - PAD_HALF, y - PAD_HALF, shift + x + PAD_HALF, y + PAD_HALF)
        label(shift + 205, 190, title, 6.0)
        label(shift + 205, 178, "worst %s %.2f mV" % (args.net, max(slices.values())), 6.0)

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
