"""Each floorplan check must fail on a copy of the placed DEF that breaks its rule."""

import os
import re
import shlex
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
PLACED_DEF = os.environ.get("FLOORPLAN_DEF", os.path.join(ROOT, "build/tarakihi_olc/3_3_place.def"))
EXTRA = shlex.split(os.environ.get("FLOORPLAN_ARGS", ""))


def run_check(path):
    result = subprocess.run([sys.executable, CHECK, path, "--all"] + EXTRA, cwd=ROOT, capture_output=True, text=True)
    statuses = {name: status for status, name in re.findall(r"^(PASS|FAIL)\s+(\S+)", result.stdout, re.M)}
    return statuses, result


def problems(output, check):
    """The report line and problem lines of one check."""
    found = re.search(r"^(?:PASS|FAIL)\s+%s\s.*\n((?:        .*\n)*)" % re.escape(check), output, re.M)
    return found.group(0) if found else ""


@pytest.fixture(scope="module")
def placed():
    if not os.path.exists(PLACED_DEF):
        pytest.fail(f"no placed DEF at {PLACED_DEF}; run the flow first or set FLOORPLAN_DEF")
    with open(PLACED_DEF) as handle:
        return handle.read()


def broken_copy(tmp_path, text, edit):
    changed = edit(text)
    assert changed != text, "the edit did not change the DEF"
    path = tmp_path / "broken.def"
    path.write_text(changed)
    return str(path)


def expect_failure(placed, tmp_path, check, edit, blamed):
    """The edited copy fails the check, and the check names what was broken (the DEF may have other faults)."""
    after, result = run_check(broken_copy(tmp_path, placed, edit))
    assert after.get(check) == "FAIL", result.stdout
    assert re.search(blamed, problems(result.stdout, check)), result.stdout
    assert result.returncode != 0


def first_component(text, master_pattern):
    found = re.search(r"^\s*- (\S+) (%s) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)" % master_pattern, text, re.M)
    assert found, f"no component of {master_pattern}"
    return found


def reoriented(text, found, orient):
    line = found.group(0)
    return text.replace(line, line[:found.start(6) - found.start(0)] + orient, 1)


def test_rotated_vertex_macro(placed, tmp_path):
    macro = first_component(placed, "fakeram_256x128")
    blamed = re.escape(f"{macro.group(1)} (fakeram_256x128, N) faces west")
    expect_failure(placed, tmp_path, "orientation", lambda text: reoriented(text, macro, "N"), blamed)


def test_ring_macro_facing_east(placed, tmp_path):
    macro = first_component(placed, "fakeram7_256x256")
    blamed = re.escape(f"{macro.group(1)} (fakeram7_256x256, FN) faces east")
    expect_failure(placed, tmp_path, "orientation", lambda text: reoriented(text, macro, "FN"), blamed)


def test_pin_on_north_edge(placed, tmp_path):
    def edit(text):
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        pin = re.search(r"(- s_axis_tvalid \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )", text, re.S)
        middle = (int(die.group(1)) + int(die.group(3))) // 2
        return text[:pin.start(2)] + f"{middle} {die.group(4)}" + text[pin.end(3):]
    expect_failure(placed, tmp_path, "pins", edit, r"s_axis_tvalid is on the north")


def test_cell_inside_halo(placed, tmp_path):
    macro = first_component(placed, "fakeram7_256x256")
    cell = first_component(placed, r"(?:BUF|INV)\S+")

    def edit(text):
        line = cell.group(0)
        x, y = int(macro.group(4)), int(macro.group(5))
        moved = line.replace(f"( {cell.group(4)} {cell.group(5)} )", f"( {x + 100} {y + 100} )")
        return text.replace(line, moved, 1)
    expect_failure(placed, tmp_path, "keepouts", edit, re.escape(f"{cell.group(1)} ({cell.group(2)}) lies in the halo"))


def test_pin_on_power_layer(placed, tmp_path):
    def edit(text):
        pin = re.search(r"- pix_valid \+ NET .*?\+ LAYER (M\d)", text, re.S)
        return text[:pin.start(1)] + "M8" + text[pin.end(1):]
    expect_failure(placed, tmp_path, "layers", edit, r"pin pix_valid is on M8")


def test_broken_scan_chain(placed, tmp_path):
    def edit(text):
        link = re.search(r" \( \S+ SI \)", text)
        return text[:link.start()] + text[link.end():]
    expect_failure(placed, tmp_path, "scan", edit, r"ends at nothing")


def test_missing_cells(placed, tmp_path):
    # Only the fixed taps are left, which come to well under 1000 um2
    def edit(text):
        return re.sub(r"^\s*- \S+ (?!fakeram)\S+ \+ PLACED .*\n", "", text, flags=re.M)
    expect_failure(placed, tmp_path, "utilization", edit, r"\(cells \d{1,3} um2")
