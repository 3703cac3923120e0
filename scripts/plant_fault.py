#!/usr/bin/env python3
"""Broken copies of a netlist or source file, for the checks that must fail on them."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def parse(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.span())
    return instances


def scan_chain(instances, chain):
    """Scan flops of one chain from scan_in to scan_out, traced back from the port through buffers and inverters."""
    drivers = {}
    for name, (cell, pins, _) in instances.items():
        if cell.startswith("SDFH"):
            drivers[pins["QN"]] = name
        elif re.match(r"(BUF|INV|HB)", cell) and "Y" in pins:
            drivers[pins["Y"]] = name

    net = f"scan_out[{chain}]"
    flops = []
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            sys.exit(f"chain {chain}: net {net} has no buffer, inverter or scan flop driving it")
        name = drivers[net]
        cell, pins, _ = instances[name]
        if cell.startswith("SDFH"):
            flops.append(name)
            net = pins["SI"]
        else:
            net = pins["A"]
    return flops[::-1]


def skip_flop(args):
    """Connect one flop's scan input to its predecessor's, so that the chain loses a flop."""
    text = Path(args.netlist).read_text()
    instances = parse(text)
    flops = scan_chain(instances, args.chain)
    if not 0 < args.position < len(flops):
        sys.exit(f"chain {args.chain} has {len(flops)} flops, no position {args.position}")

    target = flops[args.position]
    skipped = flops[args.position - 1]
    old_net = instances[target][1]["SI"]
    new_net = instances[skipped][1]["SI"]
    start, end = instances[target][2]
    statement = text[start:end]
    # Escaped names hold backslashes, so the replacement is a function.
    rewired = re.sub(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)", lambda match: f".SI({new_net} )", statement)
    if rewired == statement:
        sys.exit(f"no SI pin on {target}")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text[:start] + rewired + text[end:])
    print(f"chain {args.chain}: {len(flops)} flops, {target} now takes SI from {new_net}, "
          f"so {skipped} drops out and the chain has {len(flops) - 1}")


def drop_line(args):
    """Copy a file without the one line that matches."""
    lines = Path(args.source).read_text().splitlines(keepends=True)
    pattern = re.compile(args.pattern)
    matches = [number for number, line in enumerate(lines) if pattern.search(line)]
    if len(matches) != 1:
        sys.exit(f"{args.source}: {len(matches)} lines match {args.pattern!r}, not one")
    dropped = lines.pop(matches[0])
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(lines))
    print(f"{args.source}:{matches[0] + 1} dropped: {dropped.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    skip = commands.add_parser("skip-flop", help=skip_flop.__doc__)
    skip.add_argument("netlist")
    skip.add_argument("output")
    skip.add_argument("--chain", type=int, required=True)
    skip.add_argument("--position", type=int, required=True, help="flop index from the scan input")
    skip.set_defaults(run=skip_flop)

    drop = commands.add_parser("drop-line", help=drop_line.__doc__)
    drop.add_argument("source")
    drop.add_argument("output")
    drop.add_argument("--pattern", required=True)
    drop.set_defaults(run=drop_line)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
