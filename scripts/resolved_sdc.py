#!/usr/bin/env python3
"""Hand-off form of the constraints that the timer wrote back: one command a line, under a short header."""

import argparse
import re
import sys

MODES = {"func": "functional mode", "shift": "scan shift mode"}

QUERY = re.compile(r"\[get_(\w+) \{([^{}]*)\}\]")
LISTED = re.compile(r"\[list ((?:\[get_\w+ \{[^{}]*\}\]\s*)+)\]")


def commands(text):
    """The file's commands, each joined from its continued lines, comments left out."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def merge(match):
    """[list [get_cells {a}] [get_cells {b}]] as [get_cells {a b}], where every query is of one kind."""
    queries = QUERY.findall(match.group(1))
    kinds = {kind for kind, _ in queries}
    if len(kinds) != 1:
        return match.group(0)
    return "[get_%s {%s}]" % (kinds.pop(), " ".join(name for _, name in queries))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written", help="the file of the timer's write_sdc")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--title", required=True, help="revision words for the first line")
    parser.add_argument("--mode", required=True, choices=sorted(MODES))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--source", required=True, help="the sourcing constraints it was read from")
    args = parser.parse_args()

    with open(args.written) as handle:
        body = [LISTED.sub(merge, command) for command in commands(handle.read())]
    if not any(command.startswith("create_clock ") for command in body):
        sys.exit("resolved_sdc: %s holds no clock" % args.written)

    header = [
        "# %s, %s, %s at %s (ps, fF)" % (args.level, args.title, MODES[args.mode], args.corner.upper()),
        "# Written by make handoff after the clock tree of the routed level, from %s." % args.source,
        "# Each port budget counts from the clock pin of the register that its -reference_pin names.",
        "set_units -time ps -capacitance fF",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(header + body) + "\n")


if __name__ == "__main__":
    main()
