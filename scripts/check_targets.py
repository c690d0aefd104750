#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import NetlistError, read_netlists  # noqa: E402

SLVT_SHARE_MAX = 0.28
CHANNEL_MAX_UM = 10.0
DROP_TOTAL_MAX_PCT = 2.0
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name:<12} {detail}")
    if not ok:
        failures += 1


def check_utilization(level, log):
    with open(log) as file:
        lines = [line for line in file if re.match(r"(PASS|FAIL)\s+utilization\s", line)]
    if len(lines) != 1:
        raise ValueError(f"{log} has {len(lines)} utilization lines")
    status, detail = re.match(r"(PASS|FAIL)\s+utilization\s+(.*)", lines[0].strip()).groups()
    result("utilization", status == "PASS", f"{level}: {detail}")


def vt_counts(modules, name, rvt=None):
    """Standard cells and SLVT cells under a module, each block copy counted. RVT cells are
    counted by master into rvt, once for each module that holds them."""
    cells = 0
    slvt = 0
    for master, _, _ in modules[name].instances:
        if master in modules:
            inner_cells, inner_slvt = vt_counts(modules, master)
            cells += inner_cells
            slvt += inner_slvt
        elif "_ASAP7_75t_" in master and not PHYSICAL_ONLY.match(master):
            cells += 1
            slvt += master.endswith("_ASAP7_75t_SL")
            if rvt is not None and master.endswith("_ASAP7_75t_R"):
                rvt[master] = rvt.get(master, 0) + 1
    return cells, slvt


def check_rvt(slice_netlist, top_netlist, allowed):
    """Every RVT cell of each level must be of a master that the revision's plan names."""
    modules = read_netlists([slice_netlist, top_netlist])
    pattern = re.compile(allowed)
    for name in ("pcu_slice", "katydid_pcu"):
        if name not in modules:
            raise NetlistError(f"no module {name}")
        rvt = {}
        vt_counts(modules, name, rvt)
        stray = {master: count for master, count in rvt.items() if not pattern.fullmatch(master)}
        listed = ", ".join(f"{master} {count}" for master, count in sorted(rvt.items())) or "none"
        result("rvt", not stray, f"{name}: RVT cells {listed}"
               + (f"; not in the plan ({allowed}): {', '.join(sorted(stray))}" if stray else f" (plan: {allowed})"))


def check_slvt(slice_netlist, top_netlist):
    modules = read_netlists([slice_netlist, top_netlist])
    for name in ("pcu_slice", "katydid_pcu"):
        if name not in modules:
            raise NetlistError(f"no module {name}")
    slice_cells, slice_slvt = vt_counts(modules, "pcu_slice")
    chip_cells, chip_slvt = vt_counts(modules, "katydid_pcu")
    copies = sum(1 for master, _, _ in modules["katydid_pcu"].instances if master == "pcu_slice")
    top_cells = chip_cells - copies * slice_cells
    top_slvt = chip_slvt - copies * slice_slvt
    for label, cells, slvt in (("pcu_slice", slice_cells, slice_slvt), ("katydid_pcu", top_cells, top_slvt),
                               (f"chip ({copies} slices and the top)", chip_cells, chip_slvt)):
        if cells == 0:
            raise NetlistError(f"{label} has no standard cells")
        share = slvt / cells
        result("slvt", share <= SLVT_SHARE_MAX,
               f"{label}: {slvt} of {cells} cells, {100 * share:.1f}% (at most {100 * SLVT_SHARE_MAX:.0f}%)")


def read_def_geometry(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise ValueError(f"{path} has no units or die area")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    blocks = [(name, master, int(x) / scale, int(y) / scale, orient) for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)]
    return points, blocks


def read_lef_size(path, macro):
    with open(path) as file:
        text = file.read()
    match = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"{path} gives no size of {macro}")
    return float(match.group(1)), float(match.group(2))


def check_channels(top_def, slice_lef):
    points, blocks = read_def_geometry(top_def)
    width, height = read_lef_size(slice_lef, "pcu_slice")
    slices = []
    for name, master, x, y, orient in blocks:
        if master != "pcu_slice":
            continue
        turned = orient in ("E", "W", "FE", "FW")
        slice_width, slice_height = (height, width) if turned else (width, height)
        slices.append((name, x, y, x + slice_width, y + slice_height))
    if len(slices) != 4:
        raise ValueError(f"{top_def} places {len(slices)} slices")

    # Die edges off the bounding box bound the notch
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    notch_edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        on_box = (x0 == x1 and x0 in (min(xs), max(xs))) or (y0 == y1 and y0 in (min(ys), max(ys)))
        if not on_box:
            notch_edges.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    channels = []
    for index, first in enumerate(slices):
        for second in slices[index + 1:]:
            for a, b in ((first, second), (second, first)):
                overlap_y = min(a[4], b[4]) - max(a[2], b[2])
                overlap_x = min(a[3], b[3]) - max(a[1], b[1])
                # A gap that holds a slot of slice size is no channel
                if overlap_y > 0 and 0 <= b[1] - a[3] < width:
                    channels.append((f"{a[0]}-{b[0]}", b[1] - a[3]))
                if overlap_x > 0 and 0 <= b[2] - a[4] < height:
                    channels.append((f"{a[0]}-{b[0]}", b[2] - a[4]))
        name, x0, y0, x1, y1 = first
        for ex0, ey0, ex1, ey1 in notch_edges:
            if ex0 == ex1 and min(y1, ey1) - max(y0, ey0) > 0 and 0 <= ex0 - x1 < width:
                channels.append((f"{name}-notch", ex0 - x1))
            if ey0 == ey1 and min(x1, ex1) - max(x0, ex0) > 0 and 0 <= ey0 - y1 < height:
                channels.append((f"{name}-notch", ey0 - y1))
    if not channels:
        raise ValueError(f"no channels found between the slices of {top_def}")
    widest = max(gap for _, gap in channels)
    result("channels", widest <= CHANNEL_MAX_UM + 1e-6,
           ", ".join(f"{name} {gap:.3f}" for name, gap in channels) + f" um (at most {CHANNEL_MAX_UM:g} um)")


def check_drop(slice_report, top_report):
    drops = []
    for path in (slice_report, top_report):
        if not os.path.exists(path):
            result("drop", False, f"{path} does not exist, so the drop is not measured")
            return
        with open(path) as file:
            figures = json.load(file).get("figures", {})
        if "ir_drop_pct" not in figures:
            result("drop", False, f"{path} has no ir_drop_pct, so the drop is not measured")
            return
        drops.append(float(figures["ir_drop_pct"]))
    total = sum(drops)
    result("drop", total <= DROP_TOTAL_MAX_PCT,
           f"slice {drops[0]:.2f}% and top {drops[1]:.2f}%, {total:.2f}% in all (at most {DROP_TOTAL_MAX_PCT:g}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-log", nargs=2, action="append", metavar=("LEVEL", "LOG"), default=[])
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--allow-rvt", metavar="REGEX",
                        help="the RVT masters that the revision's plan allows; every other RVT cell fails")
    parser.add_argument("--only", metavar="CHECK", help="run one check alone (slvt, rvt, channels or drop)")
    arguments = parser.parse_args()

    steps = [("utilization", check_utilization, (level, log)) for level, log in arguments.floorplan_log]
    steps += [
        ("slvt", check_slvt, (arguments.slice_netlist, arguments.top_netlist)),
        ("channels", check_channels, (arguments.top_def, arguments.slice_lef)),
        ("drop", check_drop, (arguments.slice_report, arguments.top_report)),
    ]
    if arguments.allow_rvt is not None:
        steps.append(("rvt", check_rvt, (arguments.slice_netlist, arguments.top_netlist, arguments.allow_rvt)))
    if arguments.only is not None:
        steps = [step for step in steps if step[0] == arguments.only]
        if not steps:
            result(arguments.only, False, "no such check, or not asked for")
    elif not arguments.floorplan_log:
        result("utilization", False, "no floorplan check to read")
    for name, step, step_arguments in steps:
        try:
            step(*step_arguments)
        except (NetlistError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            result(name, False, f"could not run: {error}")

    print(f"check_targets: {failures} failed" if failures else "check_targets: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
