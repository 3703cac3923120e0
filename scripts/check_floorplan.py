#!/usr/bin/env python3
"""Floorplan and scan targets, checked on a placed DEF and the flow settings."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 4.0
STACK_GAP_UM = 3.0
SCAN_CHAINS = 32
# The SDCs time scan_in and scan_out 30 and 31 against clk_fab, and the rest against clk_core
FAB_CHAINS = [30, 31]
SCAN_MAX_LENGTH = 600
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"M8", "M9"}
CLOCK_PORTS = {"clk_core", "clk_fab"}

WEST_PINS = ["clk_*", "rst_*", "s_axis_*", "pose_*", "scan_en", "scan_in*"]
EAST_PINS = ["pix_*", "strip_*", "scan_out*"]

# Which way each macro's pins must face
PIN_FACING = {
    "fakeram_256x128": "east",
    "fakeram7_64x256": "east",
    "fakeram7_256x256": "west",
}


# LEF

def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "shapes": []}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    pin = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT" and masters[name]["pins"][pin]["use"] == "SIGNAL":
                    x0, y0, x1, y1 = map(float, words[1:5])
                    masters[name]["shapes"].append(((x0 + x1) / 2, (y0 + y1) / 2))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# DEF

def def_statements(lines, section):
    """Statements of one DEF section, each a list of words."""
    statements = []
    inside = False
    current = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            break
        current.extend(words)
        if current and current[-1] == ";":
            statements.append(current)
            current = []
    return statements


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "net_layers": defaultdict(set), "special_layers": {}}
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[:1] == ["ROW"]:
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif words[:1] == ["COMPONENTS"]:
            break
    scale = design["units"]

    for words in def_statements(lines, "COMPONENTS"):
        name, master = words[1], words[2]
        component = {"master": master, "location": None, "orient": "N", "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["location"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
            elif word == "HALO":
                values = words[index + 1:index + 5]
                if values and values[0] == "SOFT":
                    values = words[index + 2:index + 6]
                component["halo"] = tuple(float(v) / scale for v in values)
        design["components"][name] = component

    for words in def_statements(lines, "PINS"):
        pin = {"net": None, "direction": "", "use": "SIGNAL", "layers": [], "location": None, "shapes": []}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                numbers = [float(w) / scale for w in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", w)]
                pin["shapes"].append(tuple(numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
        design["pins"][words[1]] = pin

    for words in def_statements(lines, "BLOCKAGES"):
        if "PLACEMENT" not in words:
            continue
        soft = "SOFT" in words or "PARTIAL" in words
        numbers = [float(w) / scale for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
        if "PARTIAL" in words:
            numbers = numbers[1:]
        for start in range(0, len(numbers) - 3, 4):
            x0, y0, x1, y1 = numbers[start:start + 4]
            design["blockages"].append(((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), soft))

    for words in def_statements(lines, "NETS"):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(words):
                design["net_layers"][name].add(words[index + 1])

    for words in def_statements(lines, "SPECIALNETS"):
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                layers.add(words[index + 1])
        design["special_layers"][words[1]] = (use, layers)
    return design


# Geometry

def orient_point(x, y, width, height, orient):
    """A point of a master placed with the DEF orientation, against its placed lower-left corner."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_box(component, master):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, halo):
    left, bottom, right, top = halo
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def covered(box, covers):
    """True when sample points across the box all lie in some cover."""
    steps = 8
    for i in range(steps + 1):
        for j in range(steps + 1):
            x = box[0] + (box[2] - box[0]) * (0.02 + 0.96 * i / steps)
            y = box[1] + (box[3] - box[1]) * (0.02 + 0.96 * j / steps)
            if not any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in covers):
                return False
    return True


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), plain) for p in patterns)


# Settings

def read_settings(path):
    settings = {}
    if not path or not os.path.exists(path):
        return settings
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
            found = re.match(r"\s*set\s+::env\((\w+)\)\s+(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("\"{}")
    return settings


def number(settings, key, default):
    try:
        return float(settings[key])
    except (KeyError, ValueError):
        return default


class Report:
    def __init__(self, detail_limit):
        self.failed = 0
        self.passed = 0
        self.detail_limit = detail_limit

    def check(self, name, ok, text, details=()):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<12} {text}")
        if not ok:
            for line in list(details)[:self.detail_limit]:
                print(f"        {line}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# Checks

def check_settings(report, settings):
    if not settings:
        report.check("settings", True, "no settings file, placed design only")
        return
    problems = []
    utilization = number(settings, "CORE_UTIL", None)
    if utilization is not None and abs(utilization * 100 - TARGET_UTILIZATION) > 0.5:
        problems.append(f"CORE_UTIL {utilization} is not the planned {TARGET_UTILIZATION / 100}")
    chains = number(settings, "SCAN_CHAINS_CORE", 0) + number(settings, "SCAN_CHAINS_FAB", 0)
    if "SCAN_CHAINS_CORE" in settings and chains != SCAN_CHAINS:
        problems.append(f"{chains:.0f} scan chains in the settings, not {SCAN_CHAINS}")
    if "SCAN_CHAINS_FAB" in settings and number(settings, "SCAN_CHAINS_FAB", 0) != len(FAB_CHAINS):
        problems.append(f"SCAN_CHAINS_FAB is not {len(FAB_CHAINS)}")
    if number(settings, "SCAN_MAX_LENGTH", 0) > SCAN_MAX_LENGTH:
        problems.append(f"SCAN_MAX_LENGTH is over {SCAN_MAX_LENGTH}")
    if number(settings, "STACK_GAP", STACK_GAP_UM) > STACK_GAP_UM + 0.01:
        problems.append(f"STACK_GAP is over {STACK_GAP_UM} um")
    for key in ("PIN_LAYER_H", "PIN_LAYER_V", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        if key in settings and settings[key] not in SIGNAL_LAYERS:
            problems.append(f"{key} = {settings[key]} is not a signal layer (M1 to M7)")
    report.check("settings", not problems, f"{len(problems)} settings miss the targets", problems)


def core_box(design, masters, margin):
    scale = design["units"]
    if margin is not None:
        die = [value / scale for value in design["die"]]
        return [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]

    # Without the flow's core margin, the core is taken as the rows and the macros that touch its edge
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for x, y, count, step in design["rows"]:
        core[0] = min(core[0], x / scale)
        core[1] = min(core[1], y / scale)
        core[2] = max(core[2], (x + count * step) / scale)
        core[3] = max(core[3], y / scale)
    row_height = min(m["size"][1] for m in masters.values() if m["class"] == "CORE" and m["size"][1] > 0)
    core[3] += row_height
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"] == "BLOCK" and component["location"]:
            box = placed_box(component, master)
            core = [min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3])]
    return core


def check_utilization(report, design, masters, target, tolerance, margin):
    if not design["rows"]:
        report.check("utilization", False, "the DEF has no rows")
        return
    core = core_box(design, masters, margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or component["master"].startswith(("FILLER", "DECAP")):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.check("utilization", abs(utilization - target) <= tolerance,
                 f"{utilization:.1f}% of the {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core "
                 f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), target {target:.0f} +- {tolerance:.0f}")


def check_keepouts(report, design, masters, default_halo):
    macros = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    boxes = {name: placed_box(c, masters[c["master"]]) for name, c in macros.items()}
    halos = {name: c["halo"] or (default_halo,) * 4 for name, c in macros.items()}
    kept_out = {name: grow(boxes[name], halos[name]) for name in macros}
    problems = []
    for name, component in macros.items():
        if component["halo"] is None:
            problems.append(f"{name} has no halo in the DEF")

    # Gaps between stacked macros
    hard = [box for box, soft in design["blockages"] if not soft]
    gaps = []
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2]:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                gap = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
            elif a[1] < b[3] and b[1] < a[3]:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                gap = (left[2], max(a[1], b[1]), right[0], min(a[3], b[3]))
            else:
                continue
            width = min(gap[2] - gap[0], gap[3] - gap[1])
            if 0 < width <= STACK_GAP_UM + 0.5:
                gaps.append((first, second, gap))
                if not covered(gap, hard):
                    problems.append(f"the {width:.2f} um gap between {first} and {second} has no placement blockage")

    # Cells inside halos and gaps
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["location"] is None:
            continue
        box = placed_box(component, master)
        for macro, zone in kept_out.items():
            if overlaps(box, zone):
                problems.append(f"{name} ({component['master']}) lies in the halo of {macro}")
        for first, second, gap in gaps:
            if overlaps(box, gap):
                problems.append(f"{name} lies in the gap between {first} and {second}")
    report.check("keepouts", not problems,
                 f"{len(macros)} macros, {len(gaps)} stacked gaps, {len(problems)} problems", problems)


def check_pins(report, design):
    die = design["die"]
    problems = []
    sides = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        reach = max([max(abs(v) for v in shape) for shape in pin["shapes"] if shape] + [0.5]) + 0.05
        side = None
        if abs(x - die[0] / design["units"]) <= reach:
            side = "west"
        elif abs(x - die[2] / design["units"]) <= reach:
            side = "east"
        elif abs(y - die[1] / design["units"]) <= reach:
            side = "south"
        elif abs(y - die[3] / design["units"]) <= reach:
            side = "north"
        sides[side] += 1
        if side not in ("west", "east"):
            problems.append(f"{name} is on the {side or 'inside'} of the die")
        elif matches(name, WEST_PINS) and side != "west":
            problems.append(f"{name} belongs on the west edge, not the {side}")
        elif matches(name, EAST_PINS) and side != "east":
            problems.append(f"{name} belongs on the east edge, not the {side}")
    counts = ", ".join(f"{count} {side}" for side, count in sorted(sides.items(), key=str))
    report.check("pins", not problems and sides["west"] > 0 and sides["east"] > 0,
                 f"{counts}; {len(problems)} misplaced", problems)


def check_orientation(report, design, masters):
    problems = []
    seen = 0
    for name, component in sorted(design["components"].items()):
        wanted = PIN_FACING.get(component["master"])
        if wanted is None:
            continue
        seen += 1
        master = masters[component["master"]]
        width, height = master["size"]
        box = placed_box(component, master)
        points = [orient_point(x, y, width, height, component["orient"]) for x, y in master["shapes"]]
        mean_x = sum(p[0] for p in points) / len(points) - (box[2] - box[0]) / 2
        mean_y = sum(p[1] for p in points) / len(points) - (box[3] - box[1]) / 2
        if abs(mean_x) >= abs(mean_y):
            facing = "east" if mean_x > 0 else "west"
        else:
            facing = "north" if mean_y > 0 else "south"
        if facing != wanted:
            problems.append(f"{name} ({component['master']}, {component['orient']}) faces {facing}, not {wanted}")
    report.check("orientation", seen > 0 and not problems,
                 f"{seen} vertex, edge and ring macros, {len(problems)} facing the wrong way", problems)


def check_scan(report, design, masters):
    pin_net = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            loads[net].append((instance, pin))

    def master_of(instance):
        return masters.get(design["components"].get(instance, {}).get("master"), {"pins": {}})

    def output_pins(instance):
        return [p for p, d in master_of(instance)["pins"].items() if d["direction"] == "OUTPUT"]

    def input_pins(instance):
        return [p for p, d in master_of(instance)["pins"].items()
                if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]

    def is_scan_flop(instance):
        pins = master_of(instance)["pins"]
        return "SI" in pins and "SE" in pins

    def is_repeater(instance):
        inputs = input_pins(instance)
        return len(inputs) == 1 and len(output_pins(instance)) == 1 and not is_scan_flop(instance)

    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN" or pin in output_pins(instance):
                driver[net] = (instance, pin)

    domain_of_net = {}

    def clock_domain(net, depth=0):
        if net in domain_of_net:
            return domain_of_net[net]
        result = None
        source = driver.get(net)
        if source and source[0] == "PIN" and source[1] in CLOCK_PORTS:
            result = source[1]
        elif source and depth < 64:
            instance = source[0]
            pins = master_of(instance)["pins"]
            if "GCLK" in pins:
                result = clock_domain(pin_net.get((instance, "CLK")), depth + 1)
            elif is_repeater(instance):
                result = clock_domain(pin_net.get((instance, input_pins(instance)[0])), depth + 1)
        domain_of_net[net] = result
        return result

    def next_stop(net):
        """The scan input or scan output port that a net reaches through repeaters."""
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop(0)
            if current in visited or current is None:
                continue
            visited.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN" and pin.startswith("scan_out"):
                    return ("port", pin)
                if instance != "PIN" and pin == "SI" and is_scan_flop(instance):
                    return ("flop", instance)
                if instance != "PIN" and is_repeater(instance) and pin in input_pins(instance):
                    frontier.append(pin_net.get((instance, output_pins(instance)[0])))
        return None

    problems = []
    chains = []
    on_chain = set()
    for index in range(SCAN_CHAINS):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        if net is None:
            problems.append(f"{port} is missing")
            continue
        flops = []
        stop = next_stop(net)
        while stop and stop[0] == "flop" and stop[1] not in on_chain:
            flops.append(stop[1])
            on_chain.add(stop[1])
            outputs = output_pins(stop[1])
            stop = next_stop(pin_net.get((stop[1], outputs[0]))) if outputs else None
        domains = {clock_domain(pin_net.get((flop, "CLK"))) for flop in flops}
        chains.append((index, flops, domains))
        if not flops:
            problems.append(f"chain {index} has no flops")
        if stop != ("port", f"scan_out[{index}]"):
            end = stop[1] if stop else "nothing"
            problems.append(f"chain {index} ends at {end}, not scan_out[{index}]")
        if len(flops) > SCAN_MAX_LENGTH:
            problems.append(f"chain {index} has {len(flops)} flops")
        if len(domains) != 1 or None in domains:
            problems.append(f"chain {index} is clocked by {sorted(str(d) for d in domains)}")
    scan_flops = [name for name in design["components"] if is_scan_flop(name)]
    stray = [name for name in scan_flops if name not in on_chain]
    if stray:
        problems.append(f"{len(stray)} scan flops are on no chain, for example {stray[0]}")
    fab = [index for index, _, domains in chains if domains == {"clk_fab"}]
    if fab != FAB_CHAINS:
        problems.append(f"chains {fab} are on clk_fab, where the constraints expect {FAB_CHAINS}")
    longest = max((len(flops) for _, flops, _ in chains), default=0)
    report.check("scan", not problems,
                 f"{len(chains)} chains, {len(on_chain)} of {len(scan_flops)} scan flops, longest {longest}, "
                 f"clk_fab chains {fab}", problems)


def check_layers(report, design):
    problems = []
    for name, pin in design["pins"].items():
        allowed = SUPPLY_LAYERS if pin["use"] in ("POWER", "GROUND") else SIGNAL_LAYERS
        for layer in pin["layers"]:
            if layer not in allowed:
                problems.append(f"pin {name} is on {layer}")
    for net, layers in design["net_layers"].items():
        for layer in sorted(layers - SIGNAL_LAYERS):
            problems.append(f"net {net} is routed on {layer}")
    for net, (use, layers) in design["special_layers"].items():
        allowed = SUPPLY_LAYERS if use in ("POWER", "GROUND") else SIGNAL_LAYERS
        for layer in sorted(layers - allowed):
            problems.append(f"special net {net} ({use}) is on {layer}")
    routed = sum(1 for layers in design["net_layers"].values() if layers)
    report.check("layers", not problems,
                 f"{len(design['pins'])} pins, {routed} routed nets, {len(design['special_layers'])} supply nets",
                 problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--lef", action="append",
                        help="LEF files (default: every LEF of the kit's platform)")
    parser.add_argument("--target", type=float, help="utilization target in percent")
    parser.add_argument("--tolerance", type=float, default=UTILIZATION_TOLERANCE)
    parser.add_argument("--all", action="store_true", help="print every problem, not the first ten of each check")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = arguments.lef or sorted(glob.glob(os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
    masters = read_lefs(lefs)
    design = read_def(arguments.def_file)
    target = arguments.target or TARGET_UTILIZATION
    halo = number(settings, "MACRO_HALO", 0.0)

    report = Report(None if arguments.all else 10)
    check_settings(report, settings)
    check_utilization(report, design, masters, target, arguments.tolerance, number(settings, "CORE_MARGIN", None))
    check_keepouts(report, design, masters, halo)
    check_pins(report, design)
    check_orientation(report, design, masters)
    check_scan(report, design, masters)
    check_layers(report, design)
    print(f"floorplan: {report.passed} of {report.passed + report.failed} checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
