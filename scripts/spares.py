#!/usr/bin/env python3
"""Spare cell sites and the check of placed spares.

sites: reads the core, the macros and the clk_core registers of a placed
design (TSV from flow/spares.tcl) and writes the cluster sites.
check: reads the spares and registers of a final layout with the list written
when the spares were placed, prints the figures and fails where a register is
out of reach of a kind or a spare has moved, changed or lost its tie.
"""

import argparse
import sys


def read_objects(path):
    core = None
    macros = []
    registers = []
    spares = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "core":
                core = [float(value) for value in fields[1:5]]
            elif kind == "macro":
                macros.append([float(value) for value in fields[2:6]] + [fields[6] if len(fields) > 6 else ""])
            elif kind == "register":
                registers.append((fields[1], float(fields[2]), float(fields[3])))
            elif kind == "spare":
                spares.append({"name": fields[1], "master": fields[2], "x": float(fields[3]),
                               "y": float(fields[4]), "status": fields[5], "tied": fields[6],
                               "cluster": fields[7]})
            else:
                sys.exit(f"spares: unknown line in {path}: {line.strip()}")
    if core is None:
        sys.exit(f"spares: no core in {path}")
    return core, macros, registers, spares


def distance(register, point):
    return abs(register[1] - point[0]) + abs(register[2] - point[1])


def cover(registers, sites, reach, free, nearest_free):
    """Add a site at the register that covers most others until every register is in reach."""
    added = []
    left = [register for register in registers if all(distance(register, site) > reach for site in sites)]
    while left:
        step = max(1, len(left) // 400)
        best = None
        for register in left[::step]:
            point = nearest_free((register[1], register[2]))
            if point is None:
                continue
            count = sum(1 for other in left if distance(other, point) <= reach)
            if best is None or count > best[0]:
                best = (count, point)
        if best is None:
            names = ", ".join(register[0] for register in left[:5])
            sys.exit(f"spares: no free site within {reach} um of {len(left)} registers ({names})")
        added.append(best[1])
        left = [register for register in left if distance(register, best[1]) > reach]
    return added


def sites(args):
    core, macros, registers, _ = read_objects(args.objects)

    # A cluster keeps the clearance (the macro halo) from every macro and the
    # core edge, and the pin-front blockage's depth more in front of a macro's
    # pins. Both count from the cluster's ends, half its length either side of
    # the site.
    def keep_out(box):
        grow = [args.clearance + args.half_length, args.clearance + args.half_length, args.clearance, args.clearance]
        side = "WESN".find(box[4]) if box[4] else -1
        if side >= 0:
            grow[side] += args.pin_front
        return (box[0] - grow[0], box[1] - grow[2], box[2] + grow[1], box[3] + grow[3])

    zones = [keep_out(box) for box in macros]
    reach_x = args.clearance + args.half_length

    def free(point):
        x, y = point
        if not (core[0] + reach_x <= x <= core[2] - reach_x
                and core[1] + args.clearance <= y <= core[3] - args.clearance):
            return False
        return not any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in zones)

    # Registers beside a macro or the core edge get the nearest point outside the clearance.
    def nearest_free(point):
        x, y = point
        for _ in range(4):
            if free((x, y)):
                return (x, y)
            x = min(max(x, core[0] + reach_x + 0.1), core[2] - reach_x - 0.1)
            y = min(max(y, core[1] + args.clearance + 0.1), core[3] - args.clearance - 0.1)
            for left, bottom, right, top in zones:
                if left <= x <= right and bottom <= y <= top:
                    moves = [(x - left + 0.1, (left - 0.1, y)), (right - x + 0.1, (right + 0.1, y)),
                             (y - bottom + 0.1, (x, bottom - 0.1)), (top - y + 0.1, (x, top + 0.1))]
                    x, y = min(moves)[1]
        return (x, y) if free((x, y)) else None

    # Lattice centred on the core
    columns = int((core[2] - core[0]) // args.pitch) + 1
    rows = int((core[3] - core[1]) // args.pitch) + 1
    x0 = core[0] + ((core[2] - core[0]) - (columns - 1) * args.pitch) / 2
    y0 = core[1] + ((core[3] - core[1]) - (rows - 1) * args.pitch) / 2
    lattice = [(x0 + i * args.pitch, y0 + j * args.pitch) for j in range(rows) for i in range(columns)]
    lattice = [point for point in lattice if free(point)]

    edges = cover(registers, lattice, args.reach, free, nearest_free)
    dense_registers = [register for register in registers if register[0].startswith(tuple(args.dense))]
    dense = cover(dense_registers, lattice + edges, args.dense_reach, free, nearest_free)

    with open(args.out, "w") as handle:
        for kind, points in (("lattice", lattice), ("cover", edges), ("dense", dense)):
            for x, y in points:
                handle.write(f"{kind}\t{x:.3f}\t{y:.3f}\n")
    print(f"Spares: {len(lattice)} lattice sites, {len(edges)} to cover registers within {args.reach} um, "
          f"{len(dense)} for {len(dense_registers)} registers of the dense units within {args.dense_reach} um")


def check(args):
    _, _, registers, spares = read_objects(args.objects)
    placed = {}
    with open(args.placed) as handle:
        for line in handle:
            name, master, x, y = line.rstrip("\n").split("\t")[:4]
            placed[name] = (master, float(x), float(y))
    faults = []

    # Spares as placed
    found = {spare["name"]: spare for spare in spares}
    for name, (master, x, y) in sorted(placed.items()):
        spare = found.get(name)
        if spare is None:
            faults.append(f"{name} removed")
            continue
        if spare["master"] != master:
            faults.append(f"{name} changed from {master} to {spare['master']}")
        if abs(spare["x"] - x) > 0.001 or abs(spare["y"] - y) > 0.001:
            faults.append(f"{name} moved from ({x:.3f}, {y:.3f}) to ({spare['x']:.3f}, {spare['y']:.3f})")
        if spare["status"] != "FIRM":
            faults.append(f"{name} is {spare['status']}, not FIRM (FIXED in DEF)")
        if spare["tied"] != "tied" and not args.used:
            faults.append(f"{name} has an input off its tie ({spare['tied']})")
    for name in sorted(set(found) - set(placed)):
        faults.append(f"{name} is not in the placed list")

    # Distance to the nearest spare of each kind
    kinds = sorted({spare["master"] for spare in spares if not spare["master"].startswith(tuple(args.ties))})
    worst = {}
    for kind in kinds:
        points = [(spare["x"], spare["y"]) for spare in spares if spare["master"] == kind]
        far = (0.0, None)
        for register in registers:
            nearest = min(distance(register, point) for point in points)
            if nearest > far[0]:
                far = (nearest, register[0])
        worst[kind] = far
        if far[0] > args.reach:
            faults.append(f"{far[1]} is {far[0]:.1f} um from the nearest {kind}, over {args.reach} um")

    # Power of the spares, from one report an instance per corner
    for path in args.power or []:
        total = 0.0
        leakage = 0.0
        rows = 0
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 5 and fields[4] in found:
                    leakage += float(fields[2])
                    total += float(fields[3])
                    rows += 1
        if rows != len(spares):
            faults.append(f"{path} gives {rows} of {len(spares)} spares")
        print(f"Spares: power {total * 1e6:.3f} uW, leakage {leakage * 1e6:.3f} uW ({path})")

    clusters = {spare["cluster"] for spare in spares}
    print(f"Spares: {len(spares)} cells in {len(clusters)} clusters, {len(kinds)} kinds, "
          f"{len(registers)} clk_core registers")
    for kind in kinds:
        count = sum(1 for spare in spares if spare["master"] == kind)
        print(f"Spares: {kind:24s} {count:4d}  farthest register {worst[kind][0]:5.1f} um ({worst[kind][1]})")
    for fault in faults[:40]:
        print(f"Spares: FAIL {fault}")
    if len(faults) > 40:
        print(f"Spares: FAIL and {len(faults) - 40} more")
    if faults:
        sys.exit(1)
    print(f"Spares: every clk_core register within {args.reach} um of each kind, every spare where it was placed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    site = commands.add_parser("sites")
    site.add_argument("objects")
    site.add_argument("out")
    site.add_argument("--pitch", type=float, required=True)
    site.add_argument("--clearance", type=float, required=True)
    site.add_argument("--pin-front", type=float, default=0.0, help="depth of the blockage in front of macro pins")
    site.add_argument("--half-length", type=float, default=0.0, help="half a cluster's row length, in um")
    site.add_argument("--reach", type=float, required=True)
    site.add_argument("--dense-reach", type=float, required=True)
    site.add_argument("--dense", nargs="+", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("objects")
    checking.add_argument("placed")
    checking.add_argument("--reach", type=float, required=True)
    checking.add_argument("--ties", nargs="+", required=True)
    checking.add_argument("--power", nargs="+", help="report_power -instances of the spares, one per corner")
    checking.add_argument("--used", action="store_true", help="spares taken by an ECO may be off their tie")
    args = parser.parse_args()
    if args.command == "sites":
        sites(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
