#!/usr/bin/env python3
"""Bench logs of the strip parity ECO trial: the change, and nothing else, in the ECO netlist.

The trial change (eco/strip_parity.patch, never released) inverts the alpha
LSB of a span's first pixel in odd strips. Run on the locked bench, the ECO
netlist must differ from the expected pixels in that bit alone, exactly as the
patched RTL does, while the released netlist passes.
"""

import re
import sys

MISMATCH = re.compile(r"^BENCH FAIL word (\d+): got pixel (\d+) ([0-9a-f]{8}), (.*); expected ([0-9a-f]{8}), (.*) \(cycle")


def mismatches(path):
    found = []
    with open(path) as handle:
        for line in handle:
            match = MISMATCH.match(line)
            if match:
                found.append(match.groups())
            elif line.startswith("BENCH FAIL") and "stopping after" not in line and not re.match(r"BENCH FAIL \d+ errors", line):
                sys.exit(f"{path}: a failure other than a changed pixel: {line.strip()}")
    return found


def main():
    eco_log, rtl_log, released_log = sys.argv[1:4]
    faults = []
    eco = mismatches(eco_log)
    rtl = mismatches(rtl_log)
    if not eco:
        faults.append(f"{eco_log}: no changed pixel, so the change is not seen")
    for word, pixel, got, side, expected, expected_side in eco:
        if int(got, 16) ^ int(expected, 16) != 0x01000000 or side != expected_side:
            faults.append(f"word {word} pixel {pixel}: got {got}, expected {expected}, not the alpha LSB alone")
    if eco != rtl:
        faults.append(f"the ECO netlist's changed words differ from the patched RTL's ({len(eco)} against {len(rtl)})")
    with open(released_log) as handle:
        if "BENCH PASS" not in handle.read():
            faults.append(f"{released_log}: the released netlist does not pass")
    for fault in faults:
        print(f"ECO trial: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"ECO trial: {len(eco)} words differ in the alpha LSB alone, as in the patched RTL; the released netlist passes")


if __name__ == "__main__":
    main()
