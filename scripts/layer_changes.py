#!/usr/bin/env python3
"""Which layers' wires and vias differ between two routed DEFs of one design, and on which nets."""

import argparse
import collections
import re
import sys


def wiring(path):
    with open(path) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    shapes = collections.defaultdict(set)
    nets_by_layer = collections.defaultdict(set)
    for statement in text[start:end].split(";")[1:]:
        match = re.match(r"\s*- (\S+)", statement)
        if not match or "+ ROUTED" not in statement:
            continue
        net = match.group(1)
        routing = statement[statement.index("+ ROUTED") + len("+ ROUTED"):]
        for piece in re.split(r"\bNEW\b", routing):
            tokens = piece.split()
            if not tokens:
                continue
            layer = tokens[0]
            body = " ".join(tokens[1:])
            via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", body)
            if via and not via.group(1).startswith("RECT"):
                key = f"via {via.group(1)}"
                shapes[key].add((net, body))
                nets_by_layer[key].add(net)
                body = body[:via.start() + 1]
                if body.count("(") < 2 and "RECT" not in body:
                    continue
            shapes[layer].add((net, body))
            nets_by_layer[layer].add(net)
    return shapes, nets_by_layer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    try:
        before, _ = wiring(arguments.before)
        after, _ = wiring(arguments.after)
    except (OSError, ValueError) as error:
        print(f"layer_changes: {error}")
        return 1
    changed_nets = set()
    for key in sorted(set(before) | set(after)):
        removed = before.get(key, set()) - after.get(key, set())
        added = after.get(key, set()) - before.get(key, set())
        nets = {net for net, _ in removed | added}
        changed_nets |= nets
        state = "changed" if nets else "unchanged"
        print(f"{key:16s} {state:9s} {len(removed):4d} shapes removed, {len(added):4d} added, on {len(nets)} nets")
    print(f"nets whose wiring changed: {len(changed_nets)}: {' '.join(sorted(changed_nets))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
