#!/usr/bin/env python3
"""Cell figures of a placed or routed DEF, for the run records.

Prints the placed standard cells (without fill, tap cells and macros), the
SLVT cells and their share, the hold buffers (instances named hold*), and the
repeaters in the fan-out tree of each port given with --tree. Fails when the
DEF has no COMPONENTS or NETS section, or when a named port is not in it.
"""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|HB)")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    masters[statement[1]] = statement[2]
                else:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(statement))
                    nets[statement[1]] = pins
            statement = []
    if not masters:
        raise SystemExit(f"{path}: no COMPONENTS section")
    if not nets:
        raise SystemExit(f"{path}: no NETS section")
    return masters, nets


def repeater_tree(port, masters, nets):
    """Repeaters reached from a port through buffers and inverters."""
    by_pin = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            by_pin.setdefault((inst, pin), []).append(name)
    start = by_pin.get(("PIN", port))
    if not start:
        raise SystemExit(f"port {port} is on no net")
    seen = set()
    todo = list(start)
    repeaters = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN" or inst in repeaters:
                continue
            if REPEATER.match(masters.get(inst, "")) and pin == "A":
                repeaters.add(inst)
                todo.extend(by_pin.get((inst, "Y"), []))
    return len(repeaters)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--tree", action="append", default=[], help="port whose repeater tree is counted")
    args = parser.parse_args()
    masters, nets = read_def(args.def_file)
    cells = {name: master for name, master in masters.items()
             if not PHYSICAL.match(master) and master.endswith(("_L", "_R", "_SL"))}
    slvt = sum(1 for master in cells.values() if master.endswith("_SL"))
    hold = sum(1 for name in cells if name.startswith("hold"))
    print(f"cells {len(cells)}")
    print(f"slvt {slvt} {100.0 * slvt / len(cells):.2f}%")
    print(f"hold_buffers {hold}")
    for port in args.tree:
        print(f"repeaters_{port} {repeater_tree(port, masters, nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
