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
    arguments = parser.parse_args()

    with open(arguments.base) as file:
        final = moved(json.load(file), arguments.copy)

    if arguments.check is None:
        print(json.dumps(final, indent=2))
        return 0

    with open(arguments.check) as file:
        committed = json.load(file)
    if committed != final:
        print(f"{arguments.check} does not follow {arguments.base}: "
              f"rerun python3 eco/final_design.py {arguments.base} --copy {arguments.copy} > {arguments.check}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
