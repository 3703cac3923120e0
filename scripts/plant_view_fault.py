#!/usr/bin/env python3
"""Broken copies of the LEF and Liberty views, for the view checks that must fail on them."""

import argparse
import re
import sys


def move_pin_north(text, pin):
    """Moves every shape of one pin to the north edge of the outline."""
    height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
    body = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", text, re.MULTILINE | re.DOTALL)
    if body is None:
        sys.exit(f"no pin {pin} in the LEF")

    def north(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0:g} {height - (y1 - y0):g} {x1:g} {height:g} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", north, body.group(1))
    return text[:body.start(1)] + moved + text[body.end(1):]


def shift_values(values, shift):
    numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda value: f"{float(value.group()) + shift:g}", values.group(1))
    return f'values("{numbers}")'


def shift_setup(text, pin, shift):
    """Adds shift (ps) to every value of one pin's setup arcs."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin} in the Liberty view")
    end = text.find("\n    pin(", start + 1)
    body = text[start:end]
    arcs = re.split(r"(timing\(\) \{)", body)
    changed = 0
    for index, arc in enumerate(arcs):
        if "timing_type : setup_rising" in arc:
            arcs[index] = re.sub(r'values\("([^)]*)"\)', lambda values: shift_values(values, shift), arc)
            changed += 1
    if not changed:
        sys.exit(f"{pin} has no setup arc")
    return text[:start] + "".join(arcs) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["lef", "liberty"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift", type=float, default=40.0, help="ps added to the setup arc (liberty)")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    if arguments.kind == "lef":
        text = move_pin_north(text, arguments.pin)
    else:
        text = shift_setup(text, arguments.pin, arguments.shift)
    with open(arguments.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
