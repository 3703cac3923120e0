"""The Vt share check passes the placed DEF and fails inputs with too many SLVT cells."""

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_vt.py")
PLACED_DEF = os.environ.get("VT_DEF", os.path.join(ROOT, "build/tarakihi_olc/3_3_place.def"))


def run_check(path):
    return subprocess.run([sys.executable, CHECK, str(path)], cwd=ROOT, capture_output=True, text=True)


def small_def(components):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", f"COMPONENTS {len(components)} ;"]
    for index, master in enumerate(components):
        lines.append(f"    - u{index} {master} + PLACED ( {index * 54} 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def test_placed_def_passes():
    if not os.path.exists(PLACED_DEF):
        pytest.fail(f"no placed DEF at {PLACED_DEF}; run the flow first or set VT_DEF")
    result = run_check(PLACED_DEF)
    assert result.returncode == 0, result.stdout
    assert re.search(r"^PASS SLVT share", result.stdout, re.M)


def test_limit_is_inclusive(tmp_path):
    path = tmp_path / "limit.def"
    path.write_text(small_def(["INVx1_ASAP7_75t_SL"] * 35 + ["INVx1_ASAP7_75t_R"] * 65))
    result = run_check(path)
    assert result.returncode == 0, result.stdout


def test_too_many_slvt_fails(tmp_path):
    path = tmp_path / "slvt.def"
    path.write_text(small_def(["NAND2xp5_ASAP7_75t_SL"] * 36 + ["NAND2xp5_ASAP7_75t_L"] * 64))
    result = run_check(path)
    assert result.returncode == 1, result.stdout
    assert "FAIL SLVT share 36.00%" in result.stdout


def test_physical_cells_are_left_out(tmp_path):
    # Counted with the fill and taps, the SLVT share would be 24%.
    physical = ["FILLER_ASAP7_75t_R"] * 20 + ["TAPCELL_ASAP7_75t_R"] * 20 + ["DECAPx4_ASAP7_75t_R"] * 10
    path = tmp_path / "physical.def"
    path.write_text(small_def(["BUFx2_ASAP7_75t_SL"] * 36 + ["BUFx2_ASAP7_75t_R"] * 64 + physical))
    result = run_check(path)
    assert result.returncode == 1, result.stdout
    assert "50 tap, fill and decap cells" in result.stdout


def test_netlist_with_too_many_slvt_fails(tmp_path):
    body = "".join(f" INVx1_ASAP7_75t_{'SL' if index % 2 else 'R'} u{index} (.A(a), .Y(y{index}));\n"
                   for index in range(10))
    path = tmp_path / "small.v"
    path.write_text(f"module small (a);\n input a;\n{body}endmodule\n")
    result = run_check(path)
    assert result.returncode == 1, result.stdout
    assert "FAIL SLVT share 50.00%" in result.stdout


def test_placed_def_swapped_to_slvt_fails(tmp_path):
    if not os.path.exists(PLACED_DEF):
        pytest.fail(f"no placed DEF at {PLACED_DEF}; run the flow first or set VT_DEF")
    with open(PLACED_DEF) as handle:
        text = handle.read()
    # Every second RVT logic cell becomes SLVT, which takes the share well past the limit.
    swapped = 0

    def swap(found):
        nonlocal swapped
        swapped += 1
        if swapped % 2 or found.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
            return found.group(0)
        return f"{found.group(1)}{found.group(2)}_ASAP7_75t_SL "

    changed = re.sub(r"^(\s*- \S+ )(\w+)_ASAP7_75t_R ", swap, text, flags=re.M)
    assert changed != text
    path = tmp_path / "swapped.def"
    path.write_text(changed)
    result = run_check(path)
    assert result.returncode == 1, result.stdout
    assert re.search(r"^FAIL SLVT share", result.stdout, re.M)


def test_no_cells_fails(tmp_path):
    path = tmp_path / "empty.def"
    path.write_text(small_def([]))
    result = run_check(path)
    assert result.returncode == 1, result.stdout
