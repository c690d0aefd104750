#!/usr/bin/env python3
"""Scratch sign-off configuration of a level with the SRAM power scaled to another clock.

The locked limits state each macro's power at 1.06 GHz. This writes, under OUT, a copy of a level's
configuration whose limits give every macro_mw figure times SCALE, and whose slice macro (at the top)
reads the scratch slice run's report. It is for measuring the drop at a faster clock, never for
sign-off.
"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="signoff/NAME.toml")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", required=True, help="folder for the scratch files, under build/")
    parser.add_argument("--slice-report", help="report.json of the scratch slice run, for the top")
    arguments = parser.parse_args()

    with open(arguments.config) as file:
        text = file.read()
    includes = re.search(r"^include = \[(.*)\]$", text, re.M)
    if not includes:
        print(f"scaled_power: {arguments.config} has no include line", file=sys.stderr)
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    paths = re.findall(r'"([^"]+)"', includes.group(1))
    limits = [path for path in paths if path.endswith(".limits.toml")]
    if len(limits) != 1:
        print(f"scaled_power: {arguments.config} includes {len(limits)} limits files", file=sys.stderr)
        return 1

    with open(limits[0]) as file:
        limit_text = file.read()
    scaled = 0

    def scale(match):
        nonlocal scaled
        scaled += 1
        return f"{match.group(1)}{float(match.group(2)) * arguments.scale:.3f}"

    limit_text = re.sub(r"^(macro_mw\.\S+ = )([0-9.]+)$", scale, limit_text, flags=re.M)
    if scaled == 0:
        print(f"scaled_power: {limits[0]} has no macro_mw figure", file=sys.stderr)
        return 1
    scratch_limits = os.path.join(arguments.out, os.path.basename(limits[0]))
    with open(scratch_limits, "w") as file:
        file.write(f"# {limits[0]} with macro power times {arguments.scale:.4f}, written by "
                   f"scripts/scaled_power.py\n{limit_text}")

    text = text.replace(f'"{limits[0]}"', f'"{scratch_limits}"')
    if arguments.slice_report:
        text, count = re.subn(r'^report = "[^"]+"$', f'report = "{arguments.slice_report}"', text, flags=re.M)
        if count == 0:
            layout = [path for path in paths if path.endswith(".layout.toml")]
            if len(layout) != 1:
                print("scaled_power: no layout file to carry the slice report", file=sys.stderr)
                return 1
            with open(layout[0]) as file:
                layout_text = file.read()
            layout_text, count = re.subn(r'^report = "[^"]+"$', f'report = "{arguments.slice_report}"',
                                         layout_text, flags=re.M)
            if count != 1:
                print(f"scaled_power: {layout[0]} has {count} report lines", file=sys.stderr)
                return 1
            scratch_layout = os.path.join(arguments.out, os.path.basename(layout[0]))
            with open(scratch_layout, "w") as file:
                file.write(layout_text)
            text = text.replace(f'"{layout[0]}"', f'"{scratch_layout}"')
    scratch = os.path.join(arguments.out, os.path.basename(arguments.config))
    with open(scratch, "w") as file:
        file.write(text)
    print(f"scaled_power: {scratch}, {scaled} macro figures times {arguments.scale:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
