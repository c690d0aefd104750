#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist, through hardened blocks, and write their lengths."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"cannot read {gap.strip()[:40]!r}")
        found.append(match.group())
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"cannot read {text[position:].strip()[:40]!r}")
    return found


def statements(tokens):
    current = []
    for token in tokens:
        if token == "endmodule":
            if current:
                raise NetlistError(f"statement cut off at endmodule: {' '.join(current[:8])}")
            yield ["endmodule"]
        elif token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise NetlistError(f"statement without an end: {' '.join(current[:8])}")


def bits_of_range(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


class Reader:
    """Expression reader for a pin connection: a name, a select, a constant or a concatenation."""

    def __init__(self, module, tokens):
        self.module = module
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected or 'a token'}, found {token} in {self.module.name}")
        self.index += 1
        return token

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        token = self.take()
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token)
        if constant:
            digits = constant.group(2).replace("_", "")
            return [f"const:{digit}" for digit in digits.rjust(int(constant.group(1)), "0")]
        if not (token.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token)):
            raise NetlistError(f"unexpected {token} in a connection in {self.module.name}")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [f"{token}[{bit}]" for bit in bits_of_range(high, low)]
        if token in self.module.ranges:
            high, low = self.module.ranges[token]
            return [f"{token}[{bit}]" for bit in bits_of_range(high, low)]
        return [token]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            tokens = tokens_of(file.read())
        module = None
        for statement in statements(tokens):
            head = statement[0] if statement else ""
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif module is None:
                raise NetlistError(f"{path}: text outside a module: {' '.join(statement[:8])}")
            elif head == "endmodule":
                module = None
            elif head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                span = None
                if rest and rest[0] == "[":
                    if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                        raise NetlistError(f"{path}: cannot read the range in {' '.join(statement[:8])}")
                    span = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    if span:
                        module.ranges[name] = span
                    if head != "wire":
                        names = [f"{name}[{bit}]" for bit in bits_of_range(*span)] if span else [name]
                        for bit_name in names:
                            module.ports[bit_name] = head
            elif head == "assign":
                read_assign(module, statement, path)
            else:
                read_instance(module, statement, path)
        if module is not None:
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def read_assign(module, statement, path):
    """A continuous assignment joins nets bit by bit, as a buffer would."""
    if "=" not in statement:
        raise NetlistError(f"{path}: cannot read {' '.join(statement[:8])}")
    split = statement.index("=")
    target = Reader(module, statement[1:split])
    value = Reader(module, statement[split + 1:])
    target_bits = target.expression()
    value_bits = value.expression()
    if target.peek() is not None or value.peek() is not None or len(target_bits) != len(value_bits):
        raise NetlistError(f"{path}: cannot read {' '.join(statement[:8])}")
    for target_bit, value_bit in zip(target_bits, value_bits):
        name = f"assign {target_bit}"
        module.instances.append(("assign", name, {"A": [value_bit], "Y": [target_bit]}))


def read_instance(module, statement, path):
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: cannot read {' '.join(statement[:8])}")
    master, name = statement[0], statement[1]
    reader = Reader(module, statement[3:-1])
    pins = {}
    while reader.peek() is not None:
        reader.take(".")
        pin = reader.take()
        reader.take("(")
        bits = reader.expression() if reader.peek() != ")" else []
        reader.take(")")
        pins[pin] = bits
        if reader.peek() == ",":
            reader.take(",")
    module.instances.append((master, name, pins))


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_scan_hold(master, name):
    """The AND gate with scan_en that holds a scan output at 0 outside shift."""
    return master.startswith("AND2") and name.lstrip("\\").startswith("scan_out_hold_")


def repeater_inverts(master):
    if master == "assign":
        return 0
    if master.startswith("INV"):
        return 1
    if master.startswith(("BUF", "HB")):
        return 0
    return None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.indexed = set()

    def index(self, module):
        """Loads of each net, instances by name and the nets that blocks' outputs drive."""
        if module.name in self.indexed:
            return
        module.loads = {}
        module.by_name = {}
        module.drivers = {}
        for master, name, pins in module.instances:
            module.by_name[name] = pins
            child = self.modules.get(master)
            for pin, bits in pins.items():
                if child is None:
                    for net in bits:
                        module.loads.setdefault(net, []).append((master, name, pin))
                    continue
                ports = [port for port in child.ports if port == pin or port.startswith(pin + "[")]
                if len(ports) != len(bits):
                    raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(ports)} bits, "
                                       f"connected to {len(bits)}")
                for port, net in zip(ports, bits):
                    if child.ports[port] == "input":
                        module.loads.setdefault(net, []).append((master, name, port))
                    else:
                        module.drivers[(name, port)] = net
        self.indexed.add(module.name)

    def pin_net(self, module, instance, pin):
        bits = module.by_name.get(instance, {}).get(pin)
        if not bits or len(bits) != 1:
            raise NetlistError(f"{module.name}/{instance} has no single net on {pin}")
        return bits[0]

    def next_stage(self, module, net, path):
        """Scan endpoints reached from a net through buffers and inverters."""
        self.index(module)
        found = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, parity = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if module.ports.get(current) == "output" and current.startswith("scan_out"):
                found.append(("port", current, parity))
            for master, name, pin in module.loads.get(current, []):
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("block", (name, master, pin), parity))
                elif is_scan_flop(master) and pin == "SI":
                    found.append(("flop", name, parity))
                elif repeater_inverts(master) is not None and pin == "A":
                    queue.append((self.pin_net(module, name, "Y"), parity ^ repeater_inverts(master)))
                elif is_scan_hold(master, name) and pin == "A":
                    queue.append((self.pin_net(module, name, "Y"), parity))
        if len(found) != 1:
            where = f"{module.name} after {path[-1] if path else 'the input'}"
            raise NetlistError(f"{where}: {len(found)} scan endpoints "
                               f"({', '.join(str(item[1]) for item in found[:4])})")
        return found[0]

    def trace(self, module_name, port, prefix=""):
        """Follow a chain from an input port to an output port: flops in order, inversions, exit port."""
        module = self.modules[module_name]
        if module.ports.get(port) != "input":
            raise NetlistError(f"{module_name} has no input {port}")
        net = port
        flops = []
        parity = 0
        seen = set()
        while True:
            kind, target, step = self.next_stage(module, net, flops)
            parity ^= step
            if kind == "port":
                return flops, parity, target
            if kind == "flop":
                if target in seen:
                    raise NetlistError(f"{module_name}: chain from {port} loops at {target}")
                seen.add(target)
                flops.append(prefix + target)
                parity ^= 1
                net = self.pin_net(module, target, "QN")
            else:
                instance, master, pin = target
                inner, inner_parity, exit_port = self.trace(master, pin, f"{prefix}{instance}/")
                flops += inner
                parity ^= inner_parity
                net = module.drivers.get((instance, exit_port))
                if net is None:
                    raise NetlistError(f"{module_name}/{instance}: {exit_port} is not connected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="module whose chains are traced")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("-o", "--output", required=True, help="SystemVerilog include for the shift testbench")
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        top = modules[arguments.top]
        inputs = sorted((port for port in top.ports if re.fullmatch(r"scan_in\[\d+\]", port)),
                        key=lambda port: int(port[8:-1]))
        if not inputs:
            raise NetlistError(f"{arguments.top} has no scan_in ports")
        tracer = Tracer(modules)
        chains = []
        for port in inputs:
            flops, parity, exit_port = tracer.trace(arguments.top, port)
            bit = int(port[8:-1])
            if exit_port != f"scan_out[{bit}]":
                raise NetlistError(f"{port} leaves on {exit_port}")
            chains.append((bit, len(flops), parity))
            print(f"chain {bit:2d}: {len(flops):5d} flops, {'inverting' if parity else 'in phase'}, "
                  f"first {flops[0] if flops else '-'}, last {flops[-1] if flops else '-'}")
        flop_total = sum(length for _, length, _ in chains)
        flop_count, spare_count = count_flops(modules, arguments.top)
        print(f"chains: {len(chains)}, {flop_total} of {flop_count} flops, {spare_count} spare flops off the chains")
        if flop_total != flop_count:
            raise NetlistError(f"{flop_count - flop_total} flops are on no chain")
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    width = max(bit for bit, _, _ in chains) + 1
    lengths = ["0"] * width
    inverts = ["1'b0"] * width
    for bit, length, parity in chains:
        lengths[bit] = str(length)
        inverts[bit] = f"1'b{parity}"
    with open(arguments.output, "w") as file:
        file.write(f"localparam int CHAINS = {width};\n")
        file.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(lengths)}}};\n")
        file.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(inverts)}}};\n")
    return 0


def count_flops(modules, name):
    """Flops that belong on a chain, and unused spare flops, which stay off every chain."""
    total = 0
    spares = 0
    for master, instance, pins in modules[name].instances:
        if master in modules:
            inner, inner_spares = count_flops(modules, master)
            total += inner
            spares += inner_spares
        elif re.match(r"(DFF|SDF)", master):
            # A spare that a metal fix took drives a net and belongs on a chain like any flop
            used = any(pins.get(pin) for pin in ("Q", "QN"))
            if instance.lstrip("\\").startswith("spare_") and not used:
                spares += 1
            else:
                total += 1
    return total, spares


if __name__ == "__main__":
    sys.exit(main())
