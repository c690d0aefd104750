#!/usr/bin/env python3
"""Design description of a patched revision, from the base's."""

import argparse
import json
import sys

def moved(item, copy):
    if isinstance(item, str) and item.split("/", 1)[0] in ("rtl", "tb"):
        return f"{copy}/{item}"
    if isinstance(item, list):
        return [moved(entry, copy) for entry in item]
    if isinstance(item, dict):
        return {key: moved(value, copy) for key, value in item.items()}
    return item


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base revision's designs/NAME.json")
    parser.add_argument("--copy", default="build/final/src", help="the patched copy of rtl/ and tb/")
    parser.add_argument("--check", metavar="FINAL", help="fail unless FINAL is what the base gives")
    parser.add_argument("--core-period", type=float, metavar="NS",
                        help="a speed grade's clk_core period, in place of the base's")
    parser.add_argument("--sdc", metavar="SDC", help="a speed grade's functional SDC, in place of the base's")
    arguments = parser.parse_args()

    with open(arguments.base) as file:
        final = moved(json.load(file), arguments.copy)
    if arguments.core_period is not None:
        clocks = [clock for clock in final["clocks"] if clock["port"] == "clk_core"]
        if len(clocks) != 1:
            print(f"{arguments.base} has no single clk_core clock")
            return 1
        clocks[0]["period_ns"] = arguments.core_period
        clocks[0]["target_ns"] = arguments.core_period
        # The testbench takes its core period from a plusarg, so every run, the workload that gives
        # the activity for power among them, runs at the speed grade's clock.
        bench = final["bench"]
        bench["plusargs"] = [f"{run} +period_ns={arguments.core_period:g}" for run in bench["plusargs"]]
    if arguments.sdc is not None:
        final["flow"]["sdc"] = [arguments.sdc]

    if arguments.check is None:
        print(json.dumps(final, indent=2))
        return 0

    with open(arguments.check) as file:
        committed = json.load(file)
    if committed != final:
        print(f"{arguments.check} does not follow {arguments.base}: "
              f"rerun eco/final_design.py with the options of eco/eco.mk's final-designs")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
