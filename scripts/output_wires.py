#!/usr/bin/env python3
"""Routed wire, slew and slack of the output ports, joined from flow/output_wires.tcl."""

import argparse
import math
import re
import sys
from pathlib import Path

HEADER = ["port", "driver", "cell", "wire_um", "net_wire_um", "manhattan_um", "loads", "slew_ps", "setup_ps", "hold_ps"]
LAYOUT = ["driver", "cell", "wire_um", "net_wire_um", "manhattan_um", "loads"]
MODES = ["func", "shift"]


def fail(message):
    raise SystemExit(f"error: {message}")


def read(path):
    if not Path(path).is_file():
        fail(f"{path}: no such file")
    lines = Path(path).read_text().splitlines()
    if len(lines) < 4:
        fail(f"{path}: no port lines")
    match = re.fullmatch(r"# (\w+) (\w+) clk_core period (\d+(?:\.\d+)?) ps", lines[0])
    if not match:
        fail(f"{path}:1: not a header line")
    mode, corner, period = match.groups()
    if lines[1].split("\t") != HEADER:
        fail(f"{path}:2: columns are not {' '.join(HEADER)}")
    # The last line counts the ports, so that a cut file never passes.
    if lines[-1] != f"# {len(lines) - 3} outputs":
        fail(f"{path}:{len(lines)}: not the closing line of {len(lines) - 3} outputs")
    ports = {}
    for number, line in enumerate(lines[2:-1], 3):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
        row = dict(zip(HEADER, fields))
        try:
            for name in ["wire_um", "net_wire_um", "manhattan_um", "slew_ps", "setup_ps", "hold_ps"]:
                row[name] = float(row[name])
                if not math.isfinite(row[name]):
                    raise ValueError(f"{name} is {fields[HEADER.index(name)]}")
            row["loads"] = int(row["loads"])
        except ValueError as error:
            fail(f"{path}:{number}: {error}")
        if row["port"] in ports:
            fail(f"{path}:{number}: {row['port']} listed twice")
        ports[row["port"]] = row
    return {"path": path, "mode": mode, "corner": corner, "period": period, "ports": ports}


def columns(runs):
    """Setup at SS and hold at FF, one column per file, named with the period only where a mode has several."""
    chosen = []
    for mode in MODES:
        for corner, check, key in [("ss", "setup", "setup_ps"), ("ff", "hold", "hold_ps")]:
            matching = [run for run in runs if run["mode"] == mode and run["corner"] == corner]
            if not matching:
                fail(f"no {mode} file at {corner.upper()} for the {check} column")
            for run in sorted(matching, key=lambda run: float(run["period"])):
                label = f"{mode} {check}"
                if len(matching) > 1:
                    label += f" {run['period']}"
                chosen.append((label, run, key))
    return chosen


def join(runs):
    first = runs[0]
    names = set(first["ports"])
    for run in runs[1:]:
        missing = names - set(run["ports"])
        extra = set(run["ports"]) - names
        if missing or extra:
            port = sorted(missing or extra)[0]
            where = run["path"] if missing else first["path"]
            fail(f"{where}: no line for {port} ({len(missing) + len(extra)} ports differ)")
        for port, row in run["ports"].items():
            for name in LAYOUT:
                if row[name] != first["ports"][port][name]:
                    fail(f"{run['path']}: {port} {name} {row[name]} differs from {first['path']}")
    slow = [run for run in runs if run["corner"] == "ss"]
    table = []
    for port in names:
        row = {name: first["ports"][port][name] for name in ["port"] + LAYOUT}
        row["slew_ps"] = max(run["ports"][port]["slew_ps"] for run in slow)
        table.append(row)
    table.sort(key=lambda row: (-row["wire_um"], row["port"]))
    return table


def cells(row, chosen):
    values = [row["port"], row["driver"], row["cell"], f"{row['wire_um']:.1f}", f"{row['net_wire_um']:.1f}",
              f"{row['manhattan_um']:.1f}", f"{row['slew_ps']:.1f}"]
    values += [f"{run['ports'][row['port']][key]:.1f}" for _, run, key in chosen]
    return values


def summary(table, limits):
    counts = ", ".join(f"{sum(row['wire_um'] > limit for row in table)} over {limit:g} um" for limit in limits)
    return f"{len(table)} outputs, routed wire from driver to pin: {counts}."


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="TSV files of flow/output_wires.tcl")
    parser.add_argument("--min-length", type=float, help="list only outputs with more routed wire (um)")
    parser.add_argument("--count-over", type=float, nargs="+", default=[30.0, 100.0],
                        help="wire lengths (um) to count outputs over")
    parser.add_argument("--rst", action="store_true", help="write an RST list-table")
    args = parser.parse_args()

    runs = [read(path) for path in args.files]
    chosen = columns(runs)
    table = join(runs)
    heads = ["port", "driver", "cell", "wire um", "net wire um", "Manhattan um", "slew SS ps"]
    heads += [f"{label} ps" for label, _, _ in chosen]
    rows = [cells(row, chosen) for row in table if args.min_length is None or row["wire_um"] > args.min_length]

    print(summary(table, args.count_over))
    print()
    if args.rst:
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        # Names go in literals, because a trailing underscore (_5456_) reads as a reference.
        for values in [heads] + [[f"``{value}``" for value in values[:3]] + values[3:] for values in rows]:
            print(f"   * - {values[0]}")
            for value in values[1:]:
                print(f"     - {value}")
        return
    widths = [max(len(values[index]) for values in [heads] + rows) for index in range(len(heads))]
    for values in [heads] + rows:
        print("  ".join(value.ljust(width) if index < 3 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(values, widths))).rstrip())


if __name__ == "__main__":
    sys.exit(main())
