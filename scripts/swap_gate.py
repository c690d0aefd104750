"""Swap the gate nearest a register's D pin that has a same-pin counterpart, for a negative test."""

import argparse
import re
import sys
from collections import deque

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
COUNTERPARTS = {
    "INVx1": "BUFx2", "INVx2": "BUFx2", "BUFx2": "INVx1",
    "AND2x2": "OR2x2", "OR2x2": "AND2x2", "AND3x1": "OR3x1", "OR3x1": "AND3x1",
    "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1", "NAND2xp5": "NOR2xp33", "NOR2xp33": "NAND2xp5",
    "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1", "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2",
    "XOR2xp5": "XNOR2xp5", "XNOR2xp5": "XOR2xp5",
}
CELL = re.compile(r"^(\w+?)(_ASAP7_75t_\w+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--register", required=True, help="RTL name of the register, such as u_block.count[3]")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name

    prefix = "\\" + arguments.register
    registers = [name for name in instances if name == arguments.register or name.startswith(prefix + "$")
                 or name == prefix]
    if len(registers) != 1:
        sys.exit(f"swap_gate: {len(registers)} registers named {arguments.register} in {arguments.netlist}")
    start = instances[registers[0]][1].get("D")
    if not start:
        sys.exit(f"swap_gate: {registers[0]} has no D pin")

    queue = deque([(start, 1)])
    seen = {start}
    while queue:
        net, depth = queue.popleft()
        name = drivers.get(net)
        if name is None:
            continue
        cell, pins, offset = instances[name]
        parts = CELL.match(cell)
        if parts and parts.group(1) in COUNTERPARTS:
            swapped = COUNTERPARTS[parts.group(1)] + parts.group(2)
            text = text[:offset] + swapped + text[offset + len(cell):]
            print(f"swap_gate: {name} {cell} -> {swapped}, depth {depth} in the cone of {arguments.register}",
                  file=sys.stderr)
            sys.stdout.write(text)
            return
        if cell.startswith(("SDF", "DFF", "ICG", "fakeram")):
            continue
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS and source not in seen:
                seen.add(source)
                queue.append((source, depth + 1))
    sys.exit(f"swap_gate: no gate with a counterpart in the cone of {arguments.register}")


main()
