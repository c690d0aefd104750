#!/usr/bin/env python3
"""Pin placement table of a routed level, one CSV row per signal pin shape, from its DEF."""

import argparse
import csv
import io
import re
import sys
from decimal import Decimal

TOKEN = re.compile(r'"[^"]*"|\S+')
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.ports = []


class Port:
    def __init__(self):
        self.shapes = []
        self.location = None
        self.orientation = "N"


class Edge:
    def __init__(self, name, normal, start, end):
        self.name = name
        self.normal = normal
        self.start = start
        self.end = end

    @property
    def vertical(self):
        return self.start[0] == self.end[0]

    def span(self):
        axis = 1 if self.vertical else 0
        return sorted((self.start[axis], self.end[axis]))


def def_tokens(file):
    for number, line in enumerate(file, 1):
        for token in TOKEN.findall(line):
            if token.startswith("#"):
                break
            yield number, token


def def_statements(tokens):
    """Statements up to ';', with END lines as statements of their own."""
    current = []
    first_line = None
    for number, token in tokens:
        if not current:
            first_line = number
        if token == ";":
            yield first_line, current
            current = []
        elif token == "END" and not current:
            current = [token]
        elif current == ["END"]:
            yield first_line, ["END", token]
            current = []
        else:
            current.append(token)
    if current:
        raise DefError(f"line {first_line}: file ends inside a statement ({' '.join(current[:6])})")


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{where}: expected a number, found {token!r}") from None


def points(words, index, where):
    """Read '( x y )' groups from index on; return the points and the next index."""
    found = []
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError(f"{where}: malformed point near {' '.join(words[index:index + 4])}")
        found.append((integer(words[index + 1], where), integer(words[index + 2], where)))
        index += 4
    return found, index


def parse_pin(words, where):
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{where}: a pin statement must start with '- NAME'")
    pin = Pin(words[1])
    where = f"{where}, pin {pin.name}"
    port = None
    index = 2

    def current_port():
        nonlocal port
        if port is None:
            port = Port()
            pin.ports.append(port)
        return port

    while index < len(words):
        if words[index] != "+":
            raise DefError(f"{where}: unexpected {words[index]!r}")
        key = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if key in ("DIRECTION", "USE", "LAYER", "POLYGON") and index >= len(words):
            raise DefError(f"{where}: {key} has no value")
        if key == "DIRECTION":
            pin.direction = words[index].lower()
            index += 1
        elif key == "USE":
            pin.use = words[index]
            index += 1
        elif key == "PORT":
            port = Port()
            pin.ports.append(port)
        elif key in ("LAYER", "POLYGON"):
            layer = words[index]
            index += 1
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(words, index, where)
            if (key == "LAYER" and len(corners) != 2) or (key == "POLYGON" and len(corners) < 3):
                raise DefError(f"{where}: {key} {layer} has {len(corners)} points")
            current_port().shapes.append((layer, corners))
        elif key == "VIA":
            raise DefError(f"{where}: pin shapes drawn as vias are not read")
        elif key in ("PLACED", "FIXED", "COVER"):
            location, index = points(words, index, where)
            if len(location) != 1 or index >= len(words) or words[index] not in ORIENTATIONS:
                raise DefError(f"{where}: {key} needs one point and an orientation")
            current_port().location = location[0]
            current_port().orientation = words[index]
            index += 1
        else:
            # NET, SPECIAL, antenna data and the like: skip to the next '+'
            while index < len(words) and words[index] != "+":
                index += 1
    return pin


def read_def(path):
    design = None
    units = None
    outline = None
    pins = []
    declared = None
    in_pins = False
    try:
        file = open(path)
    except OSError as error:
        raise DefError(error.strerror) from None

    with file:
        for line, words in def_statements(def_tokens(file)):
            where = f"line {line}"
            if in_pins:
                if words == ["END", "PINS"]:
                    in_pins = False
                    break
                pins.append(parse_pin(words, where))
            elif words[0] == "DESIGN" and len(words) == 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4:
                units = integer(words[3], where)
            elif words[0] == "DIEAREA":
                outline, end = points(words, 1, where)
                if end != len(words) or len(outline) < 2:
                    raise DefError(f"{where}: DIEAREA is not a list of points")
            elif words[0] == "PINS":
                declared = integer(words[1], where) if len(words) == 2 else None
                in_pins = True

    for what, value in (("DESIGN", design), ("UNITS DISTANCE MICRONS", units), ("DIEAREA", outline)):
        if value is None:
            raise DefError(f"no {what} statement")
    if declared is None:
        raise DefError("no PINS section")
    if in_pins:
        raise DefError("PINS section has no END PINS")
    if declared != len(pins):
        raise DefError(f"PINS declares {declared} pins, the section holds {len(pins)}")
    return design, units, outline, pins


def outline_edges(outline):
    """Edges of a rectilinear die, clockwise from the lowest west corner."""
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    corners = [point for index, point in enumerate(outline) if point != outline[index - 1]]
    if len(corners) < 4:
        raise DefError("DIEAREA has fewer than four corners")

    # Shoelace area: positive when the corners run counterclockwise
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))
    if area > 0:
        corners.reverse()
    start = corners.index(min(corners))
    corners = corners[start:] + corners[:start]

    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    box = {"west": min(xs), "east": max(xs), "south": min(ys), "north": max(ys)}
    edges = []
    for start, end in zip(corners, corners[1:] + corners[:1]):
        if start[0] == end[0]:
            normal = "west" if end[1] > start[1] else "east"
            position = start[0]
        elif start[1] == end[1]:
            normal = "north" if end[0] > start[0] else "south"
            position = start[1]
        else:
            raise DefError(f"DIEAREA edge {start} to {end} is not horizontal or vertical")

        # An edge inside the bounding box bounds a notch and is named after its side of the notch
        if position == box[normal]:
            name = normal
        else:
            name = f"notch {OPPOSITE[normal]}"
        edges.append(Edge(name, normal, start, end))
    return edges


def shape_box(location, orientation, corners):
    turn = ORIENTATIONS[orientation]
    moved = [turn(x, y) for x, y in corners]
    xs = [location[0] + x for x, _ in moved]
    ys = [location[1] + y for _, y in moved]
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(box, edges):
    """The die edge that a shape's box touches from inside and lies along, or None."""
    x0, y0, x1, y1 = box
    for edge in edges:
        low, high = edge.span()
        if edge.vertical:
            side = x0 if edge.normal == "west" else x1
            if side == edge.start[0] and low <= y0 and y1 <= high:
                return edge
        else:
            side = y0 if edge.normal == "south" else y1
            if side == edge.start[1] and low <= x0 and x1 <= high:
                return edge
    return None


def microns(doubled, units):
    """A coordinate given in half database units, as exact microns."""
    step = (Decimal(1) / Decimal(2 * units)).normalize()
    return f"{(Decimal(doubled) / Decimal(2 * units)).quantize(step):f}"


def pin_rows(units, edges, pins):
    rows = []
    faults = []
    order = {id(edge): index for index, edge in enumerate(edges)}
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        shapes = [(port, shape) for port in pin.ports for shape in port.shapes]
        if not shapes:
            faults.append(f"pin {pin.name} has no shape")
            continue
        for port, (layer, corners) in shapes:
            if port.location is None:
                faults.append(f"pin {pin.name} is not placed")
                continue
            box = shape_box(port.location, port.orientation, corners)
            x2 = box[0] + box[2]
            y2 = box[1] + box[3]
            edge = edge_of(box, edges)
            if edge is None:
                centre = f"{microns(x2, units)} {microns(y2, units)}"
                faults.append(f"pin {pin.name} ({layer}, centre {centre} um) is off every die edge")
                continue
            low = edge.span()[0]
            along = (y2 - 2 * low) if edge.vertical else (x2 - 2 * low)
            rows.append((order[id(edge)], along, pin.name,
                         [pin.name, pin.direction, layer, edge.name,
                          microns(x2, units), microns(y2, units), microns(along, units)]))
    rows.sort(key=lambda row: row[:3])
    return [row[3] for row in rows], faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of one level")
    parser.add_argument("-o", "--output", help="CSV file to write (default: standard output)")
    arguments = parser.parse_args()

    try:
        design, units, outline, pins = read_def(arguments.def_file)
        edges = outline_edges(outline)
    except DefError as error:
        print(f"pin_table: cannot read {arguments.def_file}: {error}", file=sys.stderr)
        return 1

    rows, faults = pin_rows(units, edges, pins)
    if faults:
        for fault in faults:
            print(f"pin_table: {design}: {fault}", file=sys.stderr)
        print(f"pin_table: {design}: no table written", file=sys.stderr)
        return 1

    # The table is built in memory first, so a failed run leaves no partial file
    text = io.StringIO()
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(["pin", "direction", "layer", "edge", "x_um", "y_um", "along_edge_um"])
    writer.writerows(rows)
    if arguments.output:
        with open(arguments.output, "w") as file:
            file.write(text.getvalue())
    else:
        sys.stdout.write(text.getvalue())

    counts = {}
    for row in rows:
        counts[row[3]] = counts.get(row[3], 0) + 1
    summary = ", ".join(f"{count} {edge}" for edge, count in counts.items())
    print(f"pin_table: {design}: {len(rows)} signal pin shapes ({summary})", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
