#!/usr/bin/env python3
"""Digest of a DEF's cells and places, or a check of it against a committed one."""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;")


def digest(path):
    with open(path) as stream:
        text = stream.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    lines = text[start:end].split("\n")[2:]
    count = int(text[start:end].split("\n")[1].split()[1])
    records = []
    for line in lines:
        if not line.strip():
            continue
        match = COMPONENT.match(line)
        if not match:
            raise ValueError(f"{path}: cannot read component line '{line.strip()[:80]}'")
        name, master, _, x, y, orient = match.groups()
        records.append(f"{name} {master} {x} {y} {orient}")
    if len(records) != count:
        raise ValueError(f"{path}: {len(records)} components read, the header gives {count}")
    return hashlib.sha256("\n".join(sorted(records)).encode()).hexdigest(), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("entries", nargs="+", help="LEVEL=DEF pairs")
    parser.add_argument("--check", metavar="FILE", help="compare with the digests committed in FILE")
    arguments = parser.parse_args()

    try:
        found = {}
        for entry in arguments.entries:
            level, path = entry.split("=", 1)
            found[level] = digest(path)
        if arguments.check is None:
            for level, (value, count) in found.items():
                print(f"{level} {value} {count}")
            return 0
        committed = {}
        with open(arguments.check) as stream:
            for line in stream:
                if line.strip() and not line.startswith("#"):
                    level, value, count = line.split()
                    committed[level] = value
    except (OSError, ValueError) as error:
        print(f"layout_digest: {error}")
        return 1

    failed = 0
    for level, (value, count) in found.items():
        if level not in committed:
            print(f"layout_digest: no committed digest for {level}")
            failed += 1
        elif committed[level] != value:
            print(f"layout_digest: FAIL {level}: {count} cells, digest {value[:16]} differs from the committed {committed[level][:16]}")
            failed += 1
        else:
            print(f"layout_digest: PASS {level}: {count} cells and places as committed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
