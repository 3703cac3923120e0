#!/usr/bin/env python3
"""Worst sign-off paths by mode, corner and group, as a short text excerpt."""

import json
import re
import sys
from pathlib import Path

SOURCES = [
    ("func", "SS", "setup"),
    ("func", "FF", "hold"),
    ("shift", "SS", "setup"),
    ("shift", "FF", "hold"),
]


def read_paths(report):
    text = report.read_text()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        raise SystemExit(f"error: no path in {report}")
    paths = []
    for block in blocks:
        fields = {}
        for key, pattern in [
            ("start", r"^Startpoint: (\S+)"),
            ("end", r"^Endpoint: (\S+)"),
            ("group", r"^Path Group: (.+)$"),
            ("arrival", r"^\s+([-0-9.]+)\s+data arrival time"),
            ("required", r"^\s+([-0-9.]+)\s+data required time"),
            ("slack", r"^\s+([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)"),
        ]:
            found = re.search(pattern, block, re.M)
            if not found:
                raise SystemExit(f"error: {report}: a path has no {key} line")
            fields[key] = found.group(1).strip()
        uncertainty = re.search(r"^\s+([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty", block, re.M)
        pessimism = re.search(r"^\s+([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism", block, re.M)
        fields["uncertainty"] = uncertainty.group(1) if uncertainty else "0"
        fields["pessimism"] = pessimism.group(1) if pessimism else "0"
        fields["stages"] = len(re.findall(r"^\s+\d+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ [v^] ", block, re.M))
        paths.append(fields)
    return paths


def picoseconds(value):
    return f"{float(value) * 1000:+.1f}"


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: path_summary.py SIGNOFF_OUT")
    out = Path(sys.argv[1])
    report = json.loads((out / "report.json").read_text())
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}

    print(f"Worst paths of sign-off run '{report['name']}', verdict {report['verdict']}")
    print("Times in ps. Setup at SS, hold at FF, 5% OCV, extracted parasitics.")
    for mode, corner, side in SOURCES:
        print()
        print(f"{mode} {side} at {corner}")
        print(f"  {'group':<19} {'slack':>8} {'arrival':>8} {'required':>8} {'uncert':>7} {'crpr':>6} {'stages':>6}  path")
        worst = {}
        for path in read_paths(out / "timing" / mode / corner / f"{side}.rpt"):
            if path["group"] not in worst:
                worst[path["group"]] = path
        for group, path in worst.items():
            print(f"  {group:<19} {picoseconds(path['slack']):>8} {float(path['arrival']) * 1000:>8.1f} "
                  f"{float(path['required']) * 1000:>8.1f} {picoseconds(path['uncertainty']):>7} "
                  f"{picoseconds(path['pessimism']):>6} {path['stages']:>6}  {path['start']} -> {path['end']}")
        for kind in (["setup", "output_setup"] if side == "setup" else ["hold", "output_hold"]):
            name = f"{kind}/{mode}/{corner}"
            if name not in items:
                raise SystemExit(f"error: sign-off report has no item {name}")
            text = items[name]["text"]
            found = re.match(r"([-0-9.e]+) ns \(at least [-0-9.]+\), (.+)$", text)
            if not found:
                raise SystemExit(f"error: unparsed item {name}: {text}")
            print(f"  {kind + ' (all)':<19} {picoseconds(found.group(1)):>8} {'':>8} {'':>8} {'':>7} {'':>6} {'':>6}  {found.group(2)}")


if __name__ == "__main__":
    main()
