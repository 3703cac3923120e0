#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a DEF or netlist."""

import argparse
import gzip
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
MASTER = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")

# Physical cells carry no logic, so they are left out of the count. Tie cells
# stay in, because they are placed and sized like any other logic cell.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def def_masters(handle):
    inside = False
    for line in handle:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-":
                yield fields[2]


def netlist_masters(handle):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in handle:
        found = instance.match(line)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire"):
            yield found.group(1)


def count(path):
    flavours = Counter()
    physical = Counter()
    other = Counter()
    with open_text(path) as handle:
        first = handle.read(4096)
        handle.seek(0)
        is_def = re.search(r"^\s*(VERSION|DESIGN|DIVIDERCHAR)\b", first, re.M) is not None
        masters = def_masters(handle) if is_def else netlist_masters(handle)
        for master in masters:
            found = MASTER.match(master)
            if found and PHYSICAL.match(found.group(1)):
                physical[master] += 1
            elif found:
                flavours[FLAVOURS[found.group(2)]] += 1
            else:
                other[master] += 1
    return flavours, physical, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or Verilog netlist, plain or gzipped")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    flavours, physical, other = count(args.design)
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL no ASAP7 standard cells in {args.design}")
        return 1

    print(f"Standard cells of {args.design}")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"{flavour:8} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:6.2f}%")
    print(f"{'total':8} {total:8d}")
    print(f"Left out: {sum(physical.values())} tap, fill and decap cells, "
          f"{sum(other.values())} other instances ({', '.join(sorted(other)) or 'none'})")

    share = 100.0 * flavours["SLVT"] / total
    status = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"{status} SLVT share {share:.2f}% against a limit of {args.max_slvt:g}%")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
