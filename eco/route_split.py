#!/usr/bin/env python3
"""Hold every routed net but the ECO's as fixed wiring, and splice the ECO's routing back."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def read_lines(path):
    with open(path) as stream:
        return stream.read().split("\n")


def section(lines, name):
    """Line indices of a DEF section's header and END line."""
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def statements(lines, start, end):
    """(name, first line, last line) of each statement between a header and its END."""
    found = []
    index = start + 1
    while index < end:
        match = NET_START.match(lines[index])
        if not match:
            raise ValueError(f"line {index + 1}: no statement start in '{lines[index][:60]}'")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found.append((match.group(1), first, index))
        index += 1
    return found


def layer_widths(lef_path):
    widths = {}
    layer = None
    for line in read_lines(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = words[1]
        elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return widths


def rule_widths(lines):
    """Layer widths of each non-default rule, in database units."""
    rules = {}
    if not any(line.startswith("NONDEFAULTRULES ") for line in lines):
        return rules
    start, end = section(lines, "NONDEFAULTRULES")
    rule = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def to_special(text, default_width, widths):
    """The wiring of a regular net as special wiring of the same shapes."""
    routing = text[text.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
    pieces = re.split(r"\bNEW\b", routing)
    out = []
    for piece in pieces:
        tokens = re.findall(r"\(|\)|[^\s()]+", piece)
        layer = tokens.pop(0)
        width = widths.get(layer, default_width[layer])
        while tokens and tokens[0] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            word = tokens.pop(0)
            if word == "TAPER":
                width = default_width[layer]
            else:
                tokens.pop(0)
        points = []
        via = None
        rect = None
        while tokens:
            token = tokens.pop(0)
            if token == "(":
                values = []
                while tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                if rect is not None:
                    rect = [int(value) for value in values]
                    continue
                x = values[0] if values[0] != "*" else points[-1][0]
                y = values[1] if values[1] != "*" else points[-1][1]
                points.append((int(x), int(y)))
            elif token == "RECT":
                rect = []
            elif token == "MASK":
                tokens.pop(0)
            else:
                via = token
        if len(points) == 2:
            extension = width // 2
            (x1, y1), (x2, y2) = points
            out.append(f"{layer} {width} ( {x1} {y1} {extension} ) ( {x2} {y2} {extension} )")
        if via is not None:
            x, y = points[-1]
            out.append(f"{layer} 0 ( {x} {y} ) {via}")
        if rect:
            x, y = points[0]
            left, bottom, right, top = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
            # A special wire's width must be even, so an odd patch grows by one unit
            if right - left >= top - bottom:
                middle = (bottom + top) // 2
                across = top - bottom + (top - bottom) % 2
                out.append(f"{layer} {across} ( {left} {middle} 0 ) ( {right} {middle} 0 )")
            else:
                middle = (left + right) // 2
                across = right - left + (right - left) % 2
                out.append(f"{layer} {across} ( {middle} {bottom} 0 ) ( {middle} {top} 0 )")
    return out


def hold(arguments):
    lines = read_lines(arguments.defin)
    free = set(read_lines(arguments.nets)) - {""}
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    default_width = {layer: round(float(width) * units) for layer, width in layer_widths(arguments.lef).items()}
    rules = rule_widths(lines)

    start, end = section(lines, "NETS")
    kept = []
    held = []
    for name, first, last in statements(lines, start, end):
        text = "\n".join(lines[first:last + 1])
        if "+ ROUTED" not in text:
            kept.append(lines[first:last + 1])
            continue
        if name in free:
            kept.append(text[:text.index("+ ROUTED")].rstrip().split("\n"))
            kept[-1][-1] += " ;"
            continue
        head = text[:text.index("+ ROUTED")]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        widths = rules[rule.group(1)] if rule else {}
        head = re.sub(r"\+ NONDEFAULTRULE \S+\s*", "", head).rstrip()
        wiring = to_special(text, default_width, widths)
        body = [head, "      + ROUTED " + wiring[0]] + [f"      NEW {piece}" for piece in wiring[1:]]
        body[-1] += " ;"
        held.append(body)

    missing = free - {name for name, _, _ in statements(lines, start, end)}
    if missing:
        raise ValueError(f"nets to route not in the DEF: {sorted(missing)[:5]}")

    special_start, special_end = section(lines, "SPECIALNETS")
    special_count = int(lines[special_start].split()[1])
    result = lines[:special_start]
    result.append(f"SPECIALNETS {special_count + len(held)} ;")
    result += lines[special_start + 1:special_end]
    for body in held:
        result += body
    result += lines[special_end:start]
    result.append(f"NETS {len(kept)} ;")
    for body in kept:
        result += body
    result += lines[end:]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(result))
    print(f"route_split: {len(held)} nets held as fixed wiring, {len(kept)} left to the router "
          f"({len(free)} of them to route)")


def splice(arguments):
    lines = read_lines(arguments.defin)
    routed_lines = read_lines(arguments.routed)
    free = set(read_lines(arguments.nets)) - {""}

    start, end = section(routed_lines, "NETS")
    routed = {}
    for name, first, last in statements(routed_lines, start, end):
        if name in free:
            routed[name] = routed_lines[first:last + 1]
    unrouted = [name for name in free if name not in routed or "+ ROUTED" not in "\n".join(routed[name])]
    if unrouted:
        raise ValueError(f"nets left unrouted: {sorted(unrouted)[:5]}")

    start, end = section(lines, "NETS")
    result = lines[:start + 1]
    replaced = 0
    for name, first, last in statements(lines, start, end):
        if name in routed:
            result += routed[name]
            replaced += 1
        else:
            result += lines[first:last + 1]
    result += lines[end:]
    if replaced != len(free):
        raise ValueError(f"{replaced} of {len(free)} nets found in {arguments.defin}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(result))
    print(f"route_split: spliced the routing of {replaced} nets")


def only(arguments):
    """The same DEF with the routing of the named nets alone, for a picture."""
    lines = read_lines(arguments.defin)
    keep = set(read_lines(arguments.nets)) - {""}
    start, end = section(lines, "NETS")
    result = lines[:start + 1]
    for name, first, last in statements(lines, start, end):
        text = "\n".join(lines[first:last + 1])
        if name in keep or "+ ROUTED" not in text:
            result += lines[first:last + 1]
        else:
            result += (text[:text.index("+ ROUTED")].rstrip() + " ;").split("\n")
    result += lines[end:]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(result))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("defin")
    hold_parser.add_argument("--nets", required=True, help="nets to route, one a line")
    hold_parser.add_argument("--lef", required=True, help="technology LEF, for default widths")
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("defin", help="the patched DEF with the nets unrouted")
    splice_parser.add_argument("--routed", required=True, help="the scratch DEF with the nets routed")
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    only_parser = commands.add_parser("only")
    only_parser.add_argument("defin")
    only_parser.add_argument("--nets", required=True)
    only_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "hold":
            hold(arguments)
        elif arguments.command == "only":
            only(arguments)
        else:
            splice(arguments)
    except (ValueError, StopIteration, KeyError, IndexError) as error:
        print(f"route_split: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
