#!/usr/bin/env python3
"""LEF abstract of the block against its DEF and the pin rules of the specification."""

import argparse
import fnmatch
import re
import sys

SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
WEST_PINS = ["clk_*", "rst_*", "s_axis_*", "pose_*", "scan_en", "scan_in*"]
EAST_PINS = ["pix_*", "strip_*", "scan_out*"]
EDGE_TOLERANCE = 0.001

# DEF orientations as maps of a shape's offset from the pin's placement
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def rounded(box):
    return tuple(round(value, 3) for value in box)


def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = rounded(float(value) for value in words[1:5])
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
    return macro


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL).group(1)
    pins = {}
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"direction": "", "use": "SIGNAL", "shapes": []}
        offsets = []
        place = None
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                corners = [float(value) / scale for value in words[index + 3:index + 10] if re.fullmatch(r"-?\d+", value)]
                offsets.append((words[index + 1], corners))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        if place is None:
            continue
        x, y, orient = place
        for layer, (x0, y0, x1, y1) in offsets:
            (ax, ay), (bx, by) = ORIENT[orient](x0, y0), ORIENT[orient](x1, y1)
            box = (min(ax, bx) + x - die[0], min(ay, by) + y - die[1], max(ax, bx) + x - die[0], max(ay, by) + y - die[1])
            pin["shapes"].append((layer, rounded(box)))
        pins[words[1]] = pin
    routed = set(re.findall(r"(?:ROUTED|NEW) (M\d)\b", text))
    return {"size": (die[2] - die[0], die[3] - die[1]), "pins": pins, "routed": routed}


def edges(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    found = set()
    if x0 <= EDGE_TOLERANCE:
        found.add("west")
    if x1 >= width - EDGE_TOLERANCE:
        found.add("east")
    if y0 <= EDGE_TOLERANCE:
        found.add("south")
    if y1 >= height - EDGE_TOLERANCE:
        found.add("north")
    return found


def required_edge(name):
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in WEST_PINS):
        return "west"
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in EAST_PINS):
        return "east"
    return None


def check(lef, layout):
    faults = []
    size = lef["size"]
    if size is None or rounded(size) != rounded(layout["size"]):
        faults.append(f"outline {size} differs from the DEF die {layout['size']}")
        size = layout["size"]

    # Same pins, directions and shapes as the DEF
    for name in sorted(set(layout["pins"]) - set(lef["pins"])):
        faults.append(f"{name}: in the DEF, missing from the LEF")
    for name in sorted(set(lef["pins"]) - set(layout["pins"])):
        faults.append(f"{name}: in the LEF, missing from the DEF")
    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        ours, theirs = lef["pins"][name], layout["pins"][name]
        if ours["direction"] != theirs["direction"]:
            faults.append(f"{name}: direction {ours['direction']} in the LEF, {theirs['direction']} in the DEF")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            faults.append(f"{name}: shapes {sorted(ours['shapes'])[:2]} in the LEF, {sorted(theirs['shapes'])[:2]} in the DEF")

    # Signal pins: layer and edge
    sides = {"west": 0, "east": 0}
    for name, pin in sorted(lef["pins"].items()):
        if name in SUPPLY_PINS:
            continue
        if pin["use"] in ("POWER", "GROUND"):
            faults.append(f"{name}: supply pin other than VDD and VSS")
            continue
        wanted = required_edge(name)
        if wanted is None:
            faults.append(f"{name}: no edge rule covers this pin")
            continue
        if not pin["shapes"]:
            faults.append(f"{name}: no shape")
        for layer, box in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                faults.append(f"{name}: on {layer}, outside the signal layers M1 to M7")
            found = edges(box, size)
            if found != {wanted}:
                faults.append(f"{name}: on the {' and '.join(sorted(found)) or 'no'} edge, wanted {wanted}")
        sides[wanted] += 1

    # Supply pins on M8 and M9 only
    for name, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(name)
        if pin is None:
            faults.append(f"{name}: missing")
            continue
        if pin["use"] != use:
            faults.append(f"{name}: USE {pin['use']}, wanted {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != set(SUPPLY_LAYERS):
            faults.append(f"{name}: on {sorted(layers)}, wanted {SUPPLY_LAYERS}")

    # Obstructions: every signal layer that the layout routes, over the whole outline, and no other layer
    whole = rounded((0.0, 0.0, size[0], size[1]))
    for layer in sorted(set(lef["obstructions"]) - set(SIGNAL_LAYERS)):
        faults.append(f"obstruction on {layer}, outside the signal layers")
    for layer in SIGNAL_LAYERS:
        if layer in layout["routed"] and whole not in lef["obstructions"].get(layer, []):
            faults.append(f"{layer}: routed in the layout but not obstructed over the outline")
    return faults, sides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    if not lef["pins"] or not layout["pins"]:
        sys.exit("Views: no pins read from the LEF or the DEF")
    faults, sides = check(lef, layout)
    for fault in faults[:40]:
        print(f"Views: LEF fault: {fault}")
    if len(faults) > 40:
        print(f"Views: and {len(faults) - 40} more")
    obstructed = " ".join(sorted(lef["obstructions"]))
    print(f"Views: LEF {arguments.lef}: {len(lef['pins'])} pins ({sides['west']} west, {sides['east']} east, "
          f"VDD and VSS), obstructions on {obstructed}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
