#!/usr/bin/env python3
"""A LEF macro with its pins and obstructions in name order, for comparing two abstracts.

With --pins the obstructions are left out, for abstracts of two layouts that share only their
outline and pins."""

import re
import sys


def canonical(path):
    with open(path) as stream:
        lines = [line.rstrip() for line in stream if not line.startswith("#")]
    blocks = []
    head = []
    index = 0
    while index < len(lines):
        match = re.match(r"^  (PIN (\S+)|OBS)$", lines[index])
        if not match:
            head.append(lines[index])
            index += 1
            continue
        end = f"  END {match.group(2)}" if match.group(2) else "  END"
        block = [lines[index]]
        index += 1
        while index < len(lines) and lines[index] != end:
            block.append(lines[index])
            index += 1
        if index == len(lines):
            raise ValueError(f"{path}: no '{end.strip()}' for '{block[0].strip()}'")
        block.append(lines[index])
        index += 1
        blocks.append(block)
    return head, sorted(blocks)


if __name__ == "__main__":
    arguments = sys.argv[1:]
    pins_only = "--pins" in arguments
    paths = [argument for argument in arguments if argument != "--pins"]
    if len(paths) != 1:
        print("usage: lef_blocks.py [--pins] LEF", file=sys.stderr)
        sys.exit(2)
    try:
        head, blocks = canonical(paths[0])
    except (OSError, ValueError) as error:
        print(f"lef_blocks: {error}", file=sys.stderr)
        sys.exit(1)
    if pins_only:
        blocks = [block for block in blocks if block[0].strip() != "OBS"]
        if not blocks:
            print(f"lef_blocks: {paths[0]} has no pins", file=sys.stderr)
            sys.exit(1)
    print("\n".join(head))
    for block in blocks:
        print("\n".join(block))
