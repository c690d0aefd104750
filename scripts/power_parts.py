#!/usr/bin/env python3
"""Logic power of each sign-off configuration by its clock, sequential and combinational parts."""

import argparse
import json
import sys

FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")

# The parts must add up to the logic power within this much (mW)
TOLERANCE_MW = 0.01


class CheckError(Exception):
    pass


def parts(path):
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{path}: no figures ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    logic = figures["power_mw"] - figures["macro_power_mw"]
    added = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    if abs(logic - added) > TOLERANCE_MW:
        raise CheckError(f"{path}: the parts add up to {added:.3f} mW, the logic power is {logic:.3f} mW")
    return figures["power_mw"], figures["macro_power_mw"], logic, figures["clock_power_mw"], \
        figures["sequential_power_mw"], figures["combinational_power_mw"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("configurations", nargs="+", help="NAME=build/signoff/NAME/report.json")
    args = parser.parse_args()
    rows = []
    failed = False
    for entry in args.configurations:
        name, _, path = entry.partition("=")
        try:
            rows.append((name, *parts(path)))
        except CheckError as error:
            print(f"power_parts: FAIL {name}: {error}")
            failed = True
    print(f"{'configuration':<24}{'total':>9}{'macros':>9}{'logic':>9}{'clock':>9}{'seq':>9}{'comb':>9}  (mW)")
    for row in rows:
        print(f"{row[0]:<24}" + "".join(f"{value:>9.3f}" for value in row[1:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
