#!/usr/bin/env python3
"""Setup slack of clk_core endpoints by path class, from flow/path_classes.tcl.

Each input file holds one line per endpoint (its worst path) at one speed
grade. Every endpoint goes to the first class that matches it; the table gives
each class's endpoints, the endpoints that miss, the worst slack and the worst
path. Several files give one table with a column group per file.
"""

import re
import sys
from pathlib import Path

# (class, test on group, start, end, start kind, end kind), first match wins
CLASSES = [
    ("compositor loop", lambda g, s, e, sk, ek: g == "compositor_loop"),
    ("input ports", lambda g, s, e, sk, ek: sk == "port:"),
    ("output ports", lambda g, s, e, sk, ek: ek == "port:"),
    ("SRAM reads", lambda g, s, e, sk, ek: sk.startswith("pin:fakeram")),
    ("SRAM inputs", lambda g, s, e, sk, ek: ek.startswith("pin:fakeram")),
    ("sample offset sum", lambda g, s, e, sk, ek: e.startswith("u_back.u_samples.offset_q")),
    ("sample columns and spans", lambda g, s, e, sk, ek: e.startswith("u_back.u_samples.")),
    ("setup multiplier and bias", lambda g, s, e, sk, ek: e.startswith("u_geometry.u_setup.")),
    ("clock gate enables", lambda g, s, e, sk, ek: e.endswith("/ENA")),
    ("transform", lambda g, s, e, sk, ek: e.startswith("u_geometry.u_transform.")),
    ("setup tables and edges", lambda g, s, e, sk, ek: e.startswith(("u_geometry.u_tables.", "u_geometry.u_edges."))),
    ("geometry, other", lambda g, s, e, sk, ek: e.startswith("u_geometry.")),
    ("rasterizer", lambda g, s, e, sk, ek: e.startswith("u_back.u_rasterizer.")),
    ("compositor, other", lambda g, s, e, sk, ek: e.startswith("u_back.u_compositor.")),
    ("packer, ring, scanout", lambda g, s, e, sk, ek: e.startswith(("u_back.u_packer.", "u_back.u_ring.",
                                                                     "u_back.u_scanout.", "u_back.u_skid."))),
    ("frames, parser, FIFO, control", lambda g, s, e, sk, ek: True),
]


def read(path):
    text = Path(path).read_text().splitlines()
    if not text or not text[0].startswith("# clk_core period"):
        raise SystemExit(f"error: {path}: no header line")
    period = re.search(r"period (\S+) ps", text[0]).group(1)
    rows = []
    for number, line in enumerate(text[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"error: {path}:{number}: {len(fields)} fields, not 6")
        slack, group, start, end, start_kind, end_kind = fields
        value = float(slack)
        if abs(value) > 1e5:
            raise SystemExit(f"error: {path}:{number}: slack {slack} is not in ps")
        rows.append((value, group, start, end, start_kind, end_kind))
    if not rows:
        raise SystemExit(f"error: {path}: no endpoint")
    return period, rows


def classify(rows):
    table = {name: [] for name, _ in CLASSES}
    for row in rows:
        slack, group, start, end, start_kind, end_kind = row
        for name, test in CLASSES:
            if test(group, start, end, start_kind, end_kind):
                table[name].append(row)
                break
    return table


def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


def main(paths):
    if not paths:
        raise SystemExit("usage: path_classes.py FILE.tsv ...")
    runs = [(Path(path).name, *read(path)) for path in paths]
    tables = [classify(rows) for _, _, rows in runs]
    heads = "".join(f" | {f'{period} ps: ends  miss   worst':>32}" for _, period, _ in runs)
    print(f"{'path class':30s}{heads} | worst path at the shortest period")
    shortest = min(range(len(runs)), key=lambda index: float(runs[index][1]))
    for name, _ in CLASSES:
        cells = ""
        for table in tables:
            rows = table[name]
            if rows:
                worst = min(row[0] for row in rows)
                missing = sum(1 for row in rows if row[0] < 0)
                cells += f" | {len(rows):>13d} {missing:>5d} {worst:>+8.1f}"
            else:
                cells += f" | {'-':>13s} {'-':>5s} {'-':>8s}"
        rows = tables[shortest][name]
        path = ""
        if rows:
            worst = min(rows, key=lambda row: row[0])
            path = f"{short(worst[2])} -> {short(worst[3])}"
        print(f"{name:30s}{cells} | {path}")
    for file, period, rows in runs:
        missing = [row for row in rows if row[0] < 0]
        total = sum(row[0] for row in missing)
        print(f"Path classes: {file}: {len(rows)} endpoints at {period} ps, {len(missing)} miss, "
              f"worst {min(row[0] for row in rows):+.1f} ps, total {total:+.1f} ps")


if __name__ == "__main__":
    main(sys.argv[1:])
