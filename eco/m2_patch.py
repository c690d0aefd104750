#!/usr/bin/env python3
"""Functional patch of the final_m2 revision on the routed top: the time-of-day settle counter."""

import argparse
import json
import os
import re
import sys

from find_patch import Cell, Netlist, PatchError, patch_tcl, read_liberty

CROSSING = "u_tod_cross."
SUFFIX = "_ASAP7_75t_L"


class Patch:
    def __init__(self):
        self.gates = []
        self.rewires = []
        self.outputs = []


class Rewire:
    def __init__(self, loads):
        self.loads = loads


def register(netlist, name):
    found = [instance for key, instance in netlist.instances.items()
             if key.startswith(CROSSING + name + "$") or key == CROSSING + name]
    if len(found) != 1:
        raise PatchError(f"{len(found)} registers named {CROSSING}{name} in {netlist.path}")
    instance = found[0]
    if not isinstance(instance.cell, Cell) or instance.cell.kind != "flop":
        raise PatchError(f"{instance.name} is not a flip-flop")
    return instance


def kind(instance):
    if not isinstance(instance.cell, Cell):
        return instance.cell
    match = re.match(r"([A-Za-z0-9]+?)x(p?\d+)_", instance.cell.name)
    return match.group(1) if match else instance.cell.name


def driver(netlist, net):
    name, pin = netlist.driver.get(net, (None, None))
    if not name:
        raise PatchError(f"net {net} has no cell driver")
    return netlist.instances[name], pin


def input_nets(instance):
    return {pin: instance.pins[pin] for pin in instance.cell.inputs if pin in instance.pins}


def find(netlist):
    seen = register(netlist, "toggle_seen")
    synced = register(netlist, "u_toggle_sync.stage2")
    for instance in (seen, synced):
        if set(instance.cell.outputs) != {"QN"}:
            raise PatchError(f"{instance.name} has outputs {sorted(instance.cell.outputs)}, not QN alone")
    seen_n = seen.pins["QN"]
    synced_n = synced.pins["QN"]

    # The capture term: the exclusive OR of the two inverted outputs
    gates = [netlist.instances[name] for name, _ in netlist.loads[seen_n]
             if name and set(input_nets(netlist.instances[name]).values()) == {seen_n, synced_n}]
    if len(gates) != 1 or kind(gates[0]) != "XOR2":
        raise PatchError(f"no single XOR2 of {seen_n} and {synced_n}: "
                         f"{[(gate.name, gate.cell.name) for gate in gates]}")
    capture_gate = gates[0]
    capture = capture_gate.pins["Y"]

    # The core reset: the other input of the NOR2 that gives toggle_seen's next state
    next_gate, _ = driver(netlist, seen.pins["D"])
    inputs = input_nets(next_gate)
    if kind(next_gate) != "NOR2" or synced_n not in inputs.values():
        raise PatchError(f"{seen.name}/D is driven by {next_gate.cell.name}, not a NOR2 with {synced_n}")
    reset = [net for net in inputs.values() if net != synced_n]
    if len(reset) != 1:
        raise PatchError(f"{next_gate.name} has no second input")
    reset = reset[0]

    # The scan chain runs from toggle_seen into exactly one scan input
    chain = [(name, pin) for name, pin in netlist.loads[seen_n] if pin == "SI"]
    if len(chain) != 1:
        raise PatchError(f"{seen_n} reaches {len(chain)} scan inputs")
    return {
        "seen": seen, "synced": synced, "seen_n": seen_n, "synced_n": synced_n,
        "capture_gate": capture_gate, "capture": capture, "capture_loads": list(netlist.loads[capture]),
        "reset": reset, "reset_gate": next_gate, "clock": seen.pins["CLK"], "scan_enable": seen.pins["SE"],
        "chain_load": chain[0],
    }


def scan_enable_root(netlist, net):
    """The input port that a net follows through buffers, or None."""
    for _ in range(64):
        name, pin = netlist.driver.get(net, (None, None))
        if name is None:
            return None
        if name == "":
            return net
        instance = netlist.instances[name]
        if kind(instance) != "BUF":
            return None
        net = instance.pins["A"]
    return None


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {name.replace("\\", ""): (int(x) / units, int(y) / units) for name, x, y in re.findall(
        r"\n\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components)}
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    layers = {}
    for name, body in re.findall(r"\n\s*- (\S+)(.*?);", nets, re.S):
        layers[name.replace("\\", "")] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", body))
    return places, layers


def choose_scan_enable(netlist, found, layout, top_layer):
    """The scan-enable net nearest the crossing whose wires stay at or below top_layer.

    Every net of the port's buffer tree carries the same value, and the patch reroutes the net it
    takes whole, so a net with no wire above the patch's layers keeps the upper masks as they are.
    """
    places, layers = layout
    root = scan_enable_root(netlist, found["scan_enable"])
    if root is None:
        raise PatchError(f"{found['scan_enable']} does not follow an input port through buffers")
    anchor = places[found["seen"].name]
    highest = int(top_layer[1:])
    candidates = []
    for instance in netlist.instances.values():
        net = instance.pins.get("SE")
        if net is None or instance.name not in places or scan_enable_root(netlist, net) != root:
            continue
        if any(int(layer[1:]) > highest for layer in layers.get(net, {"M99"})):
            continue
        x, y = places[instance.name]
        candidates.append((abs(x - anchor[0]) + abs(y - anchor[1]), net))
    if not candidates:
        raise PatchError(f"no net of {root} is wired at or below {top_layer}")
    distance, net = min(candidates)
    return net, root, distance


def build(found):
    patch = Patch()
    nets = {
        "count0_n": "m2_settle_count0_n", "count1_n": "m2_settle_count1_n", "count0": "m2_settle_count0",
        "next0": "m2_settle_next0", "next1": "m2_settle_next1", "settled": "m2_settled",
        "capture": "m2_capture_settled",
    }

    # Settle counter: 0, 1, 2, 3 after a core reset, then held at 3
    patch.gates = [
        ("m2_settle_count0", "SDFHx1" + SUFFIX, {
            "CLK": found["clock"], "D": nets["next0"], "SE": found["scan_enable"], "SI": found["seen_n"],
            "QN": nets["count0_n"]}),
        ("m2_settle_count1", "SDFHx1" + SUFFIX, {
            "CLK": found["clock"], "D": nets["next1"], "SE": found["scan_enable"], "SI": nets["count0_n"],
            "QN": nets["count1_n"]}),
        ("m2_settle_count0_true", "INVx2" + SUFFIX, {"A": nets["count0_n"], "Y": nets["count0"]}),
        ("m2_settle_next0", "AOI21x1" + SUFFIX, {
            "A1": nets["count0"], "A2": nets["count1_n"], "B": found["reset"], "Y": nets["next0"]}),
        ("m2_settle_next1", "AOI21x1" + SUFFIX, {
            "A1": nets["count0_n"], "A2": nets["count1_n"], "B": found["reset"], "Y": nets["next1"]}),
        ("m2_settled", "NOR2x1" + SUFFIX, {"A": nets["count0_n"], "B": nets["count1_n"], "Y": nets["settled"]}),
        # B1 and B2 stay on the spare's tie net, so the AO22 is an AND2
        ("m2_capture_settled", "AO22x1" + SUFFIX, {
            "A1": nets["settled"], "A2": found["capture"], "Y": nets["capture"]}),
    ]

    # Capture loads onto the settled capture, and the chain through the two new flops
    patch.rewires = [Rewire(found["capture_loads"]), Rewire([found["chain_load"]])]
    patch.outputs = [nets["capture"], nets["count1_n"]]
    return patch, nets


# Two-valued model of the patched crossing against the RTL's, from every start state
def model_check():
    failures = []
    for count in range(4):
        for reset in (0, 1):
            for synced in (0, 1):
                for seen in (0, 1):
                    count0, count1 = count & 1, count >> 1
                    count0_n, count1_n = 1 - count0, 1 - count1
                    next0 = int(not ((count0 and count1_n) or reset))
                    next1 = int(not ((count0_n and count1_n) or reset))
                    settled = int(not (count0_n or count1_n))
                    capture = settled & (synced ^ seen)
                    rtl_next = 0 if reset else (count if count == 3 else count + 1)
                    rtl_capture = int(count == 3 and synced != seen)
                    if (next1 << 1 | next0) != rtl_next or capture != rtl_capture:
                        failures.append((count, reset, synced, seen))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the routed final_m1 top")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--def", dest="layout", required=True, help="the routed final_m1 top's DEF")
    parser.add_argument("--top-layer", default="M4", help="the highest layer that the patch routes on")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = model_check()
    if failures:
        raise PatchError(f"the gate equations differ from the RTL's counter in states {failures}")

    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells)
    found = find(netlist)
    layout = read_def(arguments.layout)
    found["scan_enable"], root, distance = choose_scan_enable(netlist, found, layout, arguments.top_layer)

    # Every existing net that the patch joins is routed again whole, so none may reach above the patch's layers
    highest = int(arguments.top_layer[1:])
    for key in ("clock", "reset", "capture", "seen_n", "scan_enable"):
        above = sorted(layer for layer in layout[1].get(found[key], {"M99"}) if int(layer[1:]) > highest)
        if above:
            raise PatchError(f"{found[key]} has wires on {above}, above {arguments.top_layer}")
    print(f"m2_patch: scan enable from {found['scan_enable']} ({root}), loads within {distance:.1f} um")
    patch, nets = build(found)
    for name, master, pins in patch.gates:
        cell = cells.get(master)
        if cell is None:
            raise PatchError(f"{master} is not in the Liberty files")
        for pin in pins:
            if pin not in cell.inputs and pin not in cell.outputs:
                raise PatchError(f"{master} has no pin {pin}")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "patch.tcl"), "w") as file:
        file.write(patch_tcl(patch).replace("eco/find_patch.py", "eco/m2_patch.py", 1))
        file.write(f"set patch_anchor {{{found['seen'].name}}}\n")
    report = {
        "netlist": arguments.netlist,
        "crossing": {
            "toggle_seen": found["seen"].name, "toggle_synced": found["synced"].name,
            "capture_gate": found["capture_gate"].name, "capture": found["capture"],
            "core_reset": found["reset"], "clock": found["clock"], "scan_enable": found["scan_enable"],
        },
        "changed_points": [
            {"pin": f"{name}/{pin}", "old_net": old, "new_net": new}
            for rewire, new, old in zip(patch.rewires, patch.outputs, (found["capture"], found["seen_n"]))
            for name, pin in rewire.loads],
        "gates": [{"name": name, "kind": master, "pins": pins} for name, master, pins in patch.gates],
    }
    with open(os.path.join(arguments.out, "patch.json"), "w") as file:
        json.dump(report, file, indent=2)
        file.write("\n")
    for item in report["changed_points"]:
        print(f"m2_patch: {item['pin']}: {item['old_net']} -> {item['new_net']}")
    print(f"m2_patch: {len(patch.gates)} gates, capture {found['capture']} from {found['capture_gate'].name}, "
          f"core reset {found['reset']}, clock {found['clock']}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        print(f"m2_patch: {error}", file=sys.stderr)
        sys.exit(1)
