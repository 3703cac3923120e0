#!/usr/bin/env python3
"""Breakdown of the sign-off power figure by power group.

Reads the per-instance power that flow/power_split.tcl wrote (as annotated, and
with the flip-flops' and macros' pins held still except their clock pins), the
sign-off power check's own instances.tsv and report.json, its activity file,
the final netlist, the routed DEF from before the ECO stage and the locked
limits file, and prints an RST table of groups that add up to the sign-off
figure, a table of the macros' clock enables and a table of flip-flops by unit
and clock gate.

It fails when a group can't be formed: a flip-flop or macro clock pin that no
clock reaches, an instance missing from either table, or a sum more than 0.5%
away from the sign-off figure.

Usage: power_breakdown.py --split TSV --signoff DIR --netlist V --route-def DEF
           --limits TOML [--rst OUT] [--json OUT]
"""
import argparse
import collections
import json
import re
import sys
import tomllib

FLOP = re.compile(r"^(SDFH|DFFH|DFFL|SDFL|ASYNC_DFFH)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUTS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}: unparsed line {line!r}")
            row = dict(zip(header, fields))
            for key in header[2:]:
                row[key] = float(row[key])
            rows[row["instance"]] = row
    return rows


def read_netlist(path):
    """Instances with their cell and pin-to-net map, and each net's loads."""
    text = open(path).read()
    cells = {}
    loads = collections.defaultdict(list)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            net = net.strip().lstrip("\\").strip()
            if net:
                pins[pin] = net
                if pin not in OUTPUTS and not (cell.startswith("fakeram") and pin == "rd_out"):
                    loads[net].append((name, pin))
        cells[name] = (cell, pins)
    # Nets of a bus are written per bit, so a macro's rd_out is never a clock.
    return cells, loads


def clock_network(cells, loads, roots):
    """Tree cells, clock gates, and each clock sink with its clock and whether a gate is above it."""
    tree, gates, sinks = {}, {}, {}
    stack = [(root, root, False) for root in roots]
    seen = set()
    while stack:
        net, clock, gated = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            cell, pins = cells[inst]
            if cell.startswith("ICG") and pin == "CLK":
                gates[inst] = clock
                stack.append((pins["GCLK"], clock, True))
            elif CLOCK_BUFFER.match(cell) and pin == "A":
                tree[inst] = clock
                stack.append((pins["Y"], clock, gated))
            elif (FLOP.match(cell) or LATCH.match(cell)) and pin == "CLK":
                sinks[inst] = (clock, gated)
            elif cell.startswith("fakeram") and pin == "clk":
                sinks[inst] = (clock, gated)
    return tree, gates, sinks


def def_components(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    names.add(match.group(1).replace("\\", ""))
    return names


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return "top level (no unit in the name)"
    if parts[0] in ("u_back", "u_geometry") and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def vt_of(cell):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return vt
    return "macro" if cell.startswith("fakeram") else "other"


def has_enable(name):
    """Yosys-style register names keep the cell type that synthesis inferred."""
    match = re.search(r"\$_(\w+?)_", name)
    if not match:
        return None
    return "E" in match.group(1).replace("DFF", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--split", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of one configuration")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--route-def", required=True, help="routed DEF that the ECO stage starts from")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--json")
    args = parser.parse_args()

    split = read_tsv(args.split)
    signed = read_tsv(f"{args.signoff}/power/instances.tsv")
    report = json.load(open(f"{args.signoff}/report.json"))
    figures = report["figures"]
    limits = tomllib.load(open(args.limits, "rb"))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    cells, loads = read_netlist(args.netlist)
    clocks = [name for name in ("clk_core", "clk_fab") if name in activity]
    tree, gates, sinks = clock_network(cells, loads, clocks)
    routed = def_components(args.route_def)
    final = def_components(args.final_def)
    physical = re.compile(r"^(FILLER|TAP|DECAP|PHY_)")
    eco_cells = {name for name in final - routed if not physical.match(name)}

    if set(split) != set(signed):
        fail(f"instance sets differ: {len(set(split) ^ set(signed))} instances in one table only")
    # The split's first pass must give sign-off's own figure for the standard
    # cells. The macros' output nets are left out: sign-off reads the fakeram
    # views with its own arc types, which moves about 0.1 mW of their switching.
    cells_only = [n for n in split if not split[n]["cell"].startswith("fakeram")]
    worst = max(abs(split[n]["internal_w"] + split[n]["switching_w"] + split[n]["leakage_w"] - signed[n]["total_w"])
                for n in cells_only)
    total_split = sum(split[n]["internal_w"] + split[n]["switching_w"] + split[n]["leakage_w"] for n in cells_only) * 1e3
    total_signed = sum(signed[n]["total_w"] for n in cells_only) * 1e3

    if abs(total_split - total_signed) > 0.005 * total_signed:
        fail(f"the split's own total {total_split:.3f} mW is more than 0.5% from sign-off's {total_signed:.3f} mW")
    groups = collections.OrderedDict()

    def add(group, watts):
        groups[group] = groups.get(group, 0.0) + watts * 1e3

    macro_rows = []
    flop_units = collections.defaultdict(collections.Counter)
    flop_data_units = collections.defaultdict(float)
    leakage_vt = collections.Counter()
    # Groups take sign-off's own figures; the split gives only the clock pins' share.
    for name, row in signed.items():
        cell = row["cell"]
        clock_only = split[name]
        dynamic = row["internal_w"] + row["switching_w"]
        leakage_vt[vt_of(cell)] += row["leakage_w"] * 1e3
        if name.startswith(args.spare_prefix):
            # Spares are tied low and unclocked until an ECO takes them.
            add("spare cells", dynamic)
        elif cell.startswith("fakeram"):
            if name not in sinks:
                fail(f"no clock reaches macro {name}")
            clock_part = clock_only["clock_internal_w"]
            add("SRAM macros: clock pins", clock_part)
            add("SRAM macros: other pins", dynamic - clock_part)
            pins = cells[name][1]
            ce = activity.get(f"{name}.ce_in", (0.0, 0.0))
            we = activity.get(f"{name}.we_in", (0.0, 0.0))
            macro_rows.append((name, cell, sinks[name][1], ce[1], we[1], clock_part * 1e3, (dynamic - clock_part) * 1e3))
        elif FLOP.match(cell) or LATCH.match(cell):
            if name not in sinks:
                fail(f"no clock reaches flip-flop {name}")
            gated = sinks[name][1]
            clock_part = clock_only["clock_internal_w"] + clock_only["clock_switching_w"]
            add("clock network: flip-flops' clock pins", clock_part)
            data = dynamic - clock_part
            add("register data, behind a clock gate" if gated else "register data, no clock gate", data)
            unit = unit_of(name)
            enable = has_enable(name)
            kind = "gated" if gated else ("ungated, enable" if enable else "ungated, no enable" if enable is False else "ungated, unnamed")
            flop_units[unit][kind] += 1
            if not gated:
                flop_data_units[unit] += data * 1e3
        elif name in gates or cell.startswith("ICG"):
            add("clock network: clock gates", dynamic)
        elif name in tree:
            add("clock network: tree buffers and inverters", dynamic)
        elif name in eco_cells and name.startswith("port_buffer"):
            add("ECO stage: port buffers", dynamic)
        elif name in eco_cells:
            add("ECO stage: delay cells and resized cells' replacements", dynamic)
        else:
            add(f"logic: {unit_of(name)}", dynamic)
    for vt in ("LVT", "RVT", "SLVT", "macro", "other"):
        if leakage_vt.get(vt):
            add(f"leakage: {vt}", leakage_vt[vt] / 1e3)
    counts = collections.Counter(row["cell"] for row in signed.values())
    estimate_total = sum(macro_mw.get(cell, 0.0) * n for cell, n in counts.items())
    groups["SRAM power estimates of the limits file (fixed)"] = estimate_total

    total = sum(groups.values())
    figure = figures["power_mw"]
    if abs(total - figure) > 0.005 * figure:
        fail(f"groups add up to {total:.3f} mW, sign-off's figure is {figure:.3f} mW")

    out = {
        "figure_mw": figure, "groups_mw": groups, "split_total_mw": total_split, "signoff_total_mw": total_signed,
        "worst_instance_difference_uw": worst * 1e6, "workload_ns": figures.get("workload_ns"),
        "macros": macro_rows, "flops": {u: dict(c) for u, c in flop_units.items()},
        "ungated_flop_data_mw": dict(flop_data_units), "eco_cells": len(eco_cells),
    }
    if args.json:
        json.dump(out, open(args.json, "w"), indent=1)

    period = None
    for clock in ("clk_core",):
        if clock in activity:
            period = 2.0 / activity[clock][0] * 1e9
    window = figures.get("workload_ns") or 0.0
    cycles = window / period if period else 0.0
    print(f"{args.title}power_mw {figure:.2f} mW; standard cells in the split {total_split:.3f} mW against sign-off's "
          f"{total_signed:.3f} mW (largest instance difference {worst * 1e6:.3f} uW); "
          f"window {window:.0f} ns, {cycles:.0f} clk_core cycles at {period * 1e3 if period else 0:.0f} ps; "
          f"{len(eco_cells)} cells added by the ECO stage")
    print()
    print("Group|mW|share")
    for group, mw in groups.items():
        print(f"{group}|{mw:.3f}|{100 * mw / figure:.1f}%")
    print(f"total|{total:.3f}|")
    print()
    print("Macro|cell|clock gate above|ce_in high (cycles)|we_in high (cycles)|clock pin mW|other pins mW")
    for name, cell, gated, ce, we, clock_mw, other_mw in sorted(macro_rows):
        print(f"{name}|{cell}|{'yes' if gated else 'no'}|{ce * cycles:.0f} ({100 * ce:.1f}%)|{we * cycles:.0f}|{clock_mw:.3f}|{other_mw:.3f}")
    print()
    print("Unit|flip-flops|behind a gate|ungated with an enable|ungated without|ungated data mW")
    for unit in sorted(flop_units):
        c = flop_units[unit]
        print(f"{unit}|{sum(c.values())}|{c['gated']}|{c['ungated, enable']}|{c['ungated, no enable'] + c['ungated, unnamed']}|{flop_data_units[unit]:.3f}")


if __name__ == "__main__":
    main()
