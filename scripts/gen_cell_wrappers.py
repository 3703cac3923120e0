#!/usr/bin/env python3
"""Write LVT and SLVT cell modules that wrap the kit's RVT simulation models."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R))\s", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)


def kit_ports(model_dir):
    ports = {}
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        for match in MODULE.finditer(path.read_text()):
            name, order, body = match.groups()
            directions = {}
            for kind, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            ports[name] = [(port.strip(), directions[port.strip()]) for port in order.split(",")]
    return ports


def used_cells(netlists):
    cells = set()
    for path in netlists:
        for name, flavour in CELL.findall(Path(path).read_text()):
            if flavour != "R":
                cells.add(name)
    return sorted(cells)


def wrapper(name, base, ports):
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, kind in ports:
        lines.append(f"  {kind} {port};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {base} rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    ports = kit_ports(args.models)
    if not ports:
        sys.exit(f"no RVT models in {args.models}")

    modules = []
    missing = []
    for name in used_cells(args.netlists):
        base = re.sub(r"_(SL|L)$", "_R", name)
        if base not in ports:
            missing.append(name)
            continue
        modules.append(wrapper(name, base, ports[base]))
    if missing:
        sys.exit("no RVT model for " + ", ".join(missing))

    text = "`timescale 1ns/10ps\n`celldefine\n" + "\n\n".join(modules) + "\n`endcelldefine\n"
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"{len(modules)} LVT and SLVT cells wrapped in {args.output}")


if __name__ == "__main__":
    main()
