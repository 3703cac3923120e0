#!/usr/bin/env python3
"""Outline and pin tables of the block, read from its abstract LEF or its DEF, as reStructuredText."""

import argparse
import os
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["west", "east", "north", "south"]
SUPPLY_USES = {"POWER", "GROUND"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
TOLERANCE = 1e-6

# Pin orientation as a map of a shape point, about the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class PinError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []

    def box(self):
        return (min(s[1] for s in self.shapes), min(s[2] for s in self.shapes),
                max(s[3] for s in self.shapes), max(s[4] for s in self.shapes))

    def layers(self):
        return ", ".join(sorted({s[0] for s in self.shapes}, key=layer_key))


def layer_key(layer):
    found = re.match(r"([A-Za-z]+)(\d+)$", layer)
    return (found.group(1), int(found.group(2))) if found else (layer, 0)


def rectangle(layer, x0, y0, x1, y1):
    return (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# DEF

def statements(text):
    """Words of a section, split at each semicolon."""
    words = []
    for word in text.replace(";", " ; ").split():
        if word == ";":
            yield words
            words = []
        else:
            words.append(word)
    if words:
        raise PinError("statement without a closing semicolon: " + " ".join(words[:8]))


def points(words, start):
    """Points written as ( x y ) from words[start], with their end index."""
    found = []
    index = start
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise PinError("malformed point in: " + " ".join(words[start:start + 8]))
        found.append((words[index + 1], words[index + 2]))
        index += 4
    return found, index


def read_def(path, top):
    with open(path) as handle:
        text = handle.read()

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if top is not None and design.group(1) != top:
        raise PinError(f"the DEF holds design {design.group(1)}, not {top}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise PinError("no UNITS DISTANCE MICRONS statement")
    scale = float(units.group(1))

    area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not area:
        raise PinError("no DIEAREA statement")
    corners, end = points(area.group(1).split(), 0)
    if end != len(area.group(1).split()) or len(corners) not in (2, 4):
        raise PinError("DIEAREA is not a rectangle: " + area.group(1).strip())
    xs = [int(x) / scale for x, _ in corners]
    ys = [int(y) / scale for _, y in corners]
    outline = (min(xs), min(ys), max(xs), max(ys))

    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not section:
        raise PinError("no PINS section")
    body = re.sub(r"#.*", "", section.group(2))
    pins = [read_def_pin(words, scale) for words in statements(body) if words]
    if len(pins) != int(section.group(1)):
        raise PinError(f"PINS declares {section.group(1)} pins, {len(pins)} were read")
    return outline, pins


def read_def_pin(words, scale):
    if words[0] != "-" or len(words) < 2:
        raise PinError("pin statement does not start with '- name': " + " ".join(words[:6]))
    pin = Pin(words[1].replace("\\", ""))
    pending = []
    placement = None
    index = 2

    def place_port():
        if not pending:
            return
        if placement is None:
            raise PinError(f"pin {pin.name} is not placed")
        (origin_x, origin_y), orient = placement
        turn = ORIENTATIONS[orient]
        for layer, x0, y0, x1, y1 in pending:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            pin.shapes.append(rectangle(layer, origin_x + ax, origin_y + ay, origin_x + bx, origin_y + by))
        pending.clear()

    while index < len(words):
        if words[index] != "+":
            raise PinError(f"pin {pin.name}: unexpected '{words[index]}'")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            value = words[index] if index < len(words) else ""
            if keyword == "DIRECTION":
                pin.direction = value
            elif keyword == "USE":
                pin.use = value
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            place_port()
            placement = None
        elif keyword in ("LAYER", "POLYGON"):
            layer = words[index]
            index += 1
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(words, index)
            if len(corners) < 2:
                raise PinError(f"pin {pin.name}: {keyword} {layer} has fewer than two points")
            xs = [int(x) / scale for x, _ in corners]
            ys = [int(y) / scale for _, y in corners]
            pending.append(rectangle(layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            corners, index = points(words, index)
            orient = words[index] if index < len(words) else ""
            if len(corners) != 1 or orient not in ORIENTATIONS:
                raise PinError(f"pin {pin.name}: malformed {keyword}")
            placement = ((int(corners[0][0]) / scale, int(corners[0][1]) / scale), orient)
            index += 1
        elif keyword.startswith("ANTENNA"):
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise PinError(f"pin {pin.name}: '+ {keyword}' is not read")
    place_port()
    return pin


# LEF

def lef_words(path):
    with open(path) as handle:
        for line in handle:
            yield from line.split("#", 1)[0].replace(";", " ; ").split()


def read_lef(path, top):
    words = list(lef_words(path))
    macros = [words[i + 1] for i, word in enumerate(words[:-1]) if word == "MACRO"]
    if not macros:
        raise PinError("no MACRO in the LEF")
    if top is None:
        if len(macros) > 1:
            raise PinError("the LEF holds several macros, name one with --top: " + ", ".join(macros))
        top = macros[0]
    if top not in macros:
        raise PinError(f"no MACRO {top} in the LEF")

    index = next(i for i, word in enumerate(words[:-1]) if word == "MACRO" and words[i + 1] == top) + 2

    size = None
    pins = []
    while index < len(words):
        word = words[index]
        if word == "END" and index + 1 < len(words) and words[index + 1] == top:
            break
        if word == "SIZE":
            if words[index + 2] != "BY":
                raise PinError("malformed SIZE statement")
            size = (float(words[index + 1]), float(words[index + 3]))
            index += 5
        elif word == "ORIGIN":
            if float(words[index + 1]) != 0 or float(words[index + 2]) != 0:
                raise PinError("a macro ORIGIN other than 0 0 is not read")
            index += 4
        elif word == "PIN":
            pin, index = read_lef_pin(words, index + 1)
            pins.append(pin)
        elif word == "OBS":
            index = words.index("END", index) + 1
        else:
            index = words.index(";", index) + 1
    else:
        raise PinError(f"MACRO {top} has no END")
    if size is None:
        raise PinError(f"MACRO {top} has no SIZE")
    return (0.0, 0.0, size[0], size[1]), pins


def read_lef_pin(words, index):
    pin = Pin(words[index].replace("\\", ""))
    index += 1
    while True:
        word = words[index]
        if word == "END":
            if words[index + 1] != pin.name and words[index + 1].replace("\\", "") != pin.name:
                raise PinError(f"pin {pin.name}: END {words[index + 1]} does not close it")
            return pin, index + 2
        if word == "DIRECTION":
            pin.direction = words[index + 1]
            index = words.index(";", index) + 1
        elif word == "USE":
            pin.use = words[index + 1]
            index += 3
        elif word == "PORT":
            index = read_lef_port(words, index + 1, pin)
        else:
            index = words.index(";", index) + 1


def read_lef_port(words, index, pin):
    layer = None
    while True:
        word = words[index]
        if word == "END":
            return index + 1
        end = words.index(";", index)
        values = words[index + 1:end]
        if word == "LAYER":
            layer = values[0]
        elif word in ("RECT", "POLYGON"):
            if values and values[0] == "MASK":
                values = values[2:]
            if layer is None or len(values) < 4 or len(values) % 2:
                raise PinError(f"pin {pin.name}: malformed {word}")
            xs = [float(v) for v in values[0::2]]
            ys = [float(v) for v in values[1::2]]
            pin.shapes.append(rectangle(layer, min(xs), min(ys), max(xs), max(ys)))
        elif word in ("VIA", "ITERATE"):
            raise PinError(f"pin {pin.name}: {word} shapes are not read")
        elif word not in ("CLASS", "WIDTH"):
            raise PinError(f"pin {pin.name}: '{word}' in a PORT is not read")
        index = end + 1


# Tables

def pin_edge(pin, outline):
    x0, y0, x1, y1 = pin.box()
    edges = []
    if x0 <= outline[0] + TOLERANCE:
        edges.append("west")
    if x1 >= outline[2] - TOLERANCE:
        edges.append("east")
    if y0 <= outline[1] + TOLERANCE:
        edges.append("south")
    if y1 >= outline[3] - TOLERANCE:
        edges.append("north")
    if len(edges) != 1:
        where = "no edge" if not edges else " and ".join(edges)
        raise PinError(f"pin {pin.name} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) lies on {where}")
    edge = edges[0]
    position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    return edge, position


def bus_name(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def bit_ranges(bits):
    if bits == [None]:
        return ""
    ordered = sorted(bits, reverse=True)
    runs = [[ordered[0], ordered[0]]]
    for bit in ordered[1:]:
        if bit == runs[-1][1] - 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"[{high}]" if high == low else f"[{high}:{low}]" for high, low in runs)


def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if abs(high - low) < TOLERANCE else f"{low:.3f} to {high:.3f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append((("   * - " if column == 0 else "     - ") + cell).rstrip())
    return lines + [""]


def signal_tables(outline, pins):
    groups = defaultdict(lambda: {"bits": [], "positions": []})
    for pin in pins:
        if not pin.shapes:
            raise PinError(f"pin {pin.name} has no shape")
        edge, position = pin_edge(pin, outline)
        base, bit = bus_name(pin.name)
        direction = DIRECTIONS.get(pin.direction, pin.direction.lower() or "unknown")
        group = groups[(base, direction, edge, pin.layers())]
        if bit in group["bits"]:
            raise PinError(f"pin {pin.name} appears twice")
        group["bits"].append(bit)
        group["positions"].append(position)

    rows = sorted(groups.items(), key=lambda item: (EDGE_ORDER.index(item[0][2]), min(item[1]["positions"]), item[0][0]))
    port_rows = [[f"``{base}``", bit_ranges(group["bits"]), direction, edge, layer,
                  span(group["positions"])]
                 for (base, direction, edge, layer), group in rows]

    edges = defaultdict(lambda: {"count": 0, "layers": set(), "positions": []})
    for (base, direction, edge, layer), group in groups.items():
        edges[edge]["count"] += len(group["bits"])
        edges[edge]["layers"].add(layer)
        edges[edge]["positions"] += group["positions"]
    edge_rows = [[edge, str(edges[edge]["count"]), ", ".join(sorted(edges[edge]["layers"])),
                  span(edges[edge]["positions"])] for edge in EDGE_ORDER if edge in edges]

    return (list_table("Signal pins by edge", ["edge", "pins", "layer", "position (um)"], edge_rows)
            + list_table("Signal pins by port", ["port", "bits", "dir", "edge", "layer", "position (um)"],
                         port_rows, [20, 12, 7, 8, 8, 20]))


def spacing(centres):
    steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    if not steps:
        return ""
    return f"{steps[0]:.3f}" if len(steps) == 1 else f"{steps[0]:.3f} to {steps[-1]:.3f}"


def supply_table(pins):
    rows = []
    for pin in sorted(pins, key=lambda p: p.name):
        if not pin.shapes:
            raise PinError(f"supply pin {pin.name} has no shape")
        by_layer = defaultdict(list)
        for shape in pin.shapes:
            by_layer[shape[0]].append(shape)
        for layer in sorted(by_layer, key=layer_key, reverse=True):
            shapes = by_layer[layer]
            vertical = sum(s[4] - s[2] > s[3] - s[1] for s in shapes) * 2 > len(shapes)
            widths = [(s[3] - s[1]) if vertical else (s[4] - s[2]) for s in shapes]
            lengths = [(s[4] - s[2]) if vertical else (s[3] - s[1]) for s in shapes]
            centres = sorted(((s[1] + s[3]) / 2) if vertical else ((s[2] + s[4]) / 2) for s in shapes)
            rows.append([f"``{pin.name}``", layer, str(len(shapes)), "vertical" if vertical else "horizontal",
                         span(widths), span(lengths), spacing(centres), span(centres)])
    header = ["pin", "layer", "shapes", "direction", "width (um)", "length (um)", "pitch (um)", "centres at (um)"]
    return list_table("Supply pin shapes", header, rows)


def outline_table(outline):
    width = outline[2] - outline[0]
    height = outline[3] - outline[1]
    rows = [["width x height (um)", f"{width:.3f} x {height:.3f}"],
            ["area (um\\ :sup:`2`)", f"{width * height:,.1f}"],
            ["aspect ratio", f"{width / height:.2f}:1"]]
    return list_table("Outline", ["figure", "value"], rows)


def render(source, target, outline, pins):
    signals = [p for p in pins if p.use not in SUPPLY_USES]
    supplies = [p for p in pins if p.use in SUPPLY_USES]
    if not signals:
        raise PinError("no signal pins")
    if not supplies:
        raise PinError("no supply pins")
    lines = [f".. Generated by scripts/pin_table.py from {source} (make {target}).",
             "   Rebuild it rather than edit it.", ""]
    lines += outline_table(outline)
    lines += signal_tables(outline, signals)
    lines += supply_table(supplies)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="abstract LEF or DEF of the block")
    parser.add_argument("-o", "--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--top", help="design or macro to read, needed for a LEF that holds several")
    parser.add_argument("--target", default="pins", help="make target named in the file's opening comment")
    args = parser.parse_args()

    try:
        with open(args.source) as handle:
            head = handle.read(1 << 16)
        if re.search(r"^\s*DESIGN\s+\S+\s*;", head, re.M):
            outline, pins = read_def(args.source, args.top)
        elif re.search(r"^\s*(MACRO|VERSION|UNITS|LAYER|SITE)\b", head, re.M):
            outline, pins = read_lef(args.source, args.top)
        else:
            raise PinError("neither a DEF (no DESIGN statement) nor a LEF")
        text = render(args.source, args.target, outline, pins)
    except (OSError, PinError, ValueError, IndexError) as error:
        kind = "" if isinstance(error, (OSError, PinError)) else f"unreadable input ({type(error).__name__}): "
        print(f"pin_table: {args.source}: {kind}{error}", file=sys.stderr)
        return 1

    temporary = args.output + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.output)
    signals = sum(p.use not in SUPPLY_USES for p in pins)
    print(f"Pins: {signals} signal and {len(pins) - signals} supply pins from {args.source} to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
