#!/usr/bin/env python3
"""Hold repair cells of a routed level by the class of path they delay, checked against the netlist."""

import argparse
import collections
import re
import sys

DELAY_MASTER = re.compile(r"HB[1-4]xp67_ASAP7_75t_\w+$")
HOLD_NAME = re.compile(r"hold[0-9]+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\(", re.MULTILINE)
KINDS = ("delay", "buffer")
FIELDS = 10


class CheckError(Exception):
    pass


def netlist_cells(path):
    """Delay cells and hold buffers of a routed netlist, by kind: {name: master}."""
    cells = {kind: {} for kind in KINDS}
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"netlist {path}: {error.strerror}")
    for match in INSTANCE.finditer(text):
        master, name = match.groups()
        name = name.lstrip("\\")
        if DELAY_MASTER.match(master):
            cells["delay"][name] = master
        elif HOLD_NAME.match(name):
            cells["buffer"][name] = master
    return cells


def read_cells(path):
    """The layout tool's list for one mode, {name: record}, checked against the counts in its header."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cell list {path}: {error.strerror}")
    header = re.match(r"# .*: (\d+) delay cells, (\d+) hold buffers$", lines[0]) if lines else None
    if not header:
        raise CheckError(f"cell list {path}: no header line with the cell counts")
    records = {}
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != FIELDS or fields[2] not in KINDS or not fields[3].isdigit():
            raise CheckError(f"cell list {path}, line {number}: cannot parse '{line}'")
        name, master, kind, paths, worst, cell_class, speed_class, start, end, classes = fields
        if (int(paths) == 0) != (cell_class == "none"):
            raise CheckError(f"cell list {path}, line {number}: {paths} paths with class {cell_class}")
        if name in records:
            raise CheckError(f"cell list {path}, line {number}: {name} listed twice")
        records[name] = dict(master=master, kind=kind, paths=int(paths), worst=worst, cell_class=cell_class,
                             speed_class=speed_class, start=start, end=end, classes=classes)
    listed = {kind: sum(1 for record in records.values() if record["kind"] == kind) for kind in KINDS}
    if (listed["delay"], listed["buffer"]) != (int(header.group(1)), int(header.group(2))):
        raise CheckError(f"cell list {path}: the header gives {header.group(1)} and {header.group(2)} cells, "
                         f"the lines {listed['delay']} and {listed['buffer']}")
    return records


def same_cells(netlist, records, what):
    for kind in KINDS:
        listed = {name for name, record in records.items() if record["kind"] == kind}
        missing = sorted(set(netlist[kind]) - listed)
        extra = sorted(listed - set(netlist[kind]))
        if missing or extra:
            raise CheckError(f"{what}: {kind} cells differ from the netlist's, {len(missing)} missing "
                             f"(first {missing[:3]}), {len(extra)} not in it (first {extra[:3]})")


def tally(args):
    netlist = netlist_cells(args.netlist)
    functional = read_cells(args.func)
    shift = read_cells(args.shift)

    # A cell that no functional path passes takes its class from the shift mode
    counts = {kind: collections.Counter() for kind in KINDS}
    speed = {kind: collections.Counter() for kind in KINDS}
    mixed = collections.Counter()
    from_shift = collections.Counter()
    differ = collections.Counter()
    for name, record in functional.items():
        kind = record["kind"]
        chosen = record
        shift_class = shift[name]["cell_class"] if name in shift else "none"
        if record["cell_class"] == "none" and shift_class != "none":
            chosen = shift[name]
            from_shift[kind] += 1
        elif record["cell_class"] != shift_class:
            differ[kind] += 1
        cell_class = "unattributed" if chosen["cell_class"] == "none" else chosen["cell_class"]
        counts[kind][cell_class] += 1
        if cell_class in ("scan_shift", "sram_inputs"):
            speed[kind][f"{cell_class}/{chosen['speed_class']}"] += 1
        if "," in chosen["classes"]:
            mixed[kind] += 1

    # Totals, then names, against the netlist
    for kind in KINDS:
        total = sum(counts[kind].values())
        if total != len(netlist[kind]):
            raise CheckError(f"{kind} cells: the classes add up to {total}, the netlist holds {len(netlist[kind])}")
    same_cells(netlist, functional, f"functional mode list {args.func}")
    same_cells(netlist, shift, f"shift mode list {args.shift}")

    classes = sorted(set(counts["delay"]) | set(counts["buffer"]) | {"unattributed"},
                     key=lambda name: (name != "scan_shift", name != "sram_inputs", name == "unattributed", name))
    masters = collections.Counter(netlist["delay"].values())
    names = collections.Counter(re.sub(r"[0-9]+$", "<N>", name) for name in netlist["delay"])
    lines = [f"# {args.name}: {args.netlist}, hold paths at FF in the functional mode ({args.func_sdc}),",
             f"# the shift mode ({args.shift_sdc}) for cells that no functional path passes",
             f"{'class':<28}{'delay':>8}{'buffers':>9}"]
    for cell_class in classes:
        lines.append(f"{cell_class:<28}{counts['delay'][cell_class]:>8}{counts['buffer'][cell_class]:>9}")
    lines.append(f"{'total':<28}{sum(counts['delay'].values()):>8}{sum(counts['buffer'].values()):>9}")
    lines.append(f"{'netlist':<28}{len(netlist['delay']):>8}{len(netlist['buffer']):>9}")
    lines.append("")
    for key in sorted(set(speed["delay"]) | set(speed["buffer"])):
        lines.append(f"{key:<44}{speed['delay'][key]:>8}{speed['buffer'][key]:>9}")
    lines.append("")
    lines.append(f"cells on paths of more than one class: {mixed['delay']} delay, {mixed['buffer']} buffers")
    lines.append(f"classed from the shift mode: {from_shift['delay']} delay, {from_shift['buffer']} buffers")
    lines.append(f"class differs between the modes: {differ['delay']} delay, {differ['buffer']} buffers")
    lines.append("delay cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    lines.append("delay cells by name: " + ", ".join(f"{name} {count}" for name, count in sorted(names.items())))
    lines.append("hold buffers by master: " + ", ".join(
        f"{master} {count}" for master, count in sorted(collections.Counter(netlist["buffer"].values()).items())))
    if args.max is not None:
        lines.append(f"target: at most {args.max} delay cells")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    if args.max is not None and len(netlist["delay"]) > args.max:
        raise CheckError(f"{len(netlist['delay'])} delay cells, over the target of {args.max}")
    print(f"hold_cells: PASS {args.name}, {len(netlist['delay'])} delay cells and {len(netlist['buffer'])} hold buffers"
          + (f" (target at most {args.max})" if args.max is not None else "") + ", "
          + ", ".join(f"{cell_class} {counts['delay'][cell_class]}" for cell_class in classes))


def table(args):
    """Delay cells by class, one column a level, from the reports of tally."""
    columns = {}
    for path in args.reports:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"report {path}: {error.strerror}")
        name = re.match(r"# (\S+):", lines[0]).group(1) if lines else None
        counts = {}
        for line in lines[3:]:
            if not line.strip():
                break
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit():
                raise CheckError(f"report {path}: cannot parse '{line}'")
            counts[fields[0]] = int(fields[1])
        if not name or "total" not in counts or counts["total"] != counts.get("netlist"):
            raise CheckError(f"report {path}: no class table whose total equals the netlist's count")
        columns[name.replace("_pcu_slice", "/slice").replace("_katydid_pcu", "/top")] = counts
    classes = []
    for counts in columns.values():
        classes += [cell_class for cell_class in counts if cell_class not in classes + ["unattributed", "total", "netlist"]]
    width = max(len(name) for name in columns) + 2
    print(f"{'class':<24}" + "".join(f"{name:>{width}}" for name in columns))
    for cell_class in classes + ["unattributed", "total"]:
        print(f"{cell_class:<24}" + "".join(f"{counts.get(cell_class, 0):>{width}}" for counts in columns.values()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("tally", help="one level's classes, checked against its netlist")
    level.add_argument("--name", required=True)
    level.add_argument("--netlist", required=True)
    level.add_argument("--func", required=True, help="the layout tool's list in the functional mode")
    level.add_argument("--shift", required=True, help="the layout tool's list in the shift mode")
    level.add_argument("--func-sdc", default="functional SDC")
    level.add_argument("--shift-sdc", default="shift SDC")
    level.add_argument("--out", required=True)
    level.add_argument("--max", type=int, help="fail above this many delay cells")
    combined = commands.add_parser("table", help="delay cells by class across levels")
    combined.add_argument("reports", nargs="+")
    args = parser.parse_args()
    try:
        if args.command == "tally":
            tally(args)
        else:
            table(args)
    except CheckError as error:
        print(f"hold_cells: FAIL {getattr(args, 'name', 'table')}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
