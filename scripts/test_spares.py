"""The spare check passes a layout whose spares reach every register and fails one whose spares don't."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "spares.py")
KINDS = ["NAND2x1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_L"]


def layout(tmp_path, registers, clusters, moved=None):
    objects = tmp_path / "objects.tsv"
    placed = tmp_path / "placed.tsv"
    lines = ["core\t0\t0\t200\t100", "macro\tu_ram\t80\t0\t120\t60"]
    lines += [f"register\tu_reg{index}\t{x}\t{y}" for index, (x, y) in enumerate(registers)]
    listed = []
    for cluster, (x, y) in enumerate(clusters):
        for offset, master in enumerate(KINDS + ["TIELOx1_ASAP7_75t_L"]):
            name = f"spare_{cluster:02d}_{offset}_{master.split('_')[0].lower()}"
            listed.append(f"{name}\t{master}\t{x + offset:.3f}\t{y:.3f}")
            if moved == name:
                x += 5
            lines.append(f"spare\t{name}\t{master}\t{x + offset:.3f}\t{y:.3f}\tFIRM\ttied\t{cluster:02d}")
    objects.write_text("\n".join(lines) + "\n")
    placed.write_text("\n".join(listed) + "\n")
    return objects, placed


def check(objects, placed):
    return subprocess.run([sys.executable, SCRIPT, "check", str(objects), str(placed), "--reach", "40",
                           "--ties", "TIELOx1_ASAP7_75t_L"], capture_output=True, text=True)


def test_spares_in_reach_pass(tmp_path):
    result = check(*layout(tmp_path, [(20, 20), (60, 80), (180, 30)], [(30, 30), (60, 70), (170, 40)]))
    assert result.returncode == 0, result.stdout
    assert "every clk_core register within 40.0 um" in result.stdout


def test_register_out_of_reach_fails(tmp_path):
    result = check(*layout(tmp_path, [(20, 20), (190, 90)], [(30, 30), (60, 70)]))
    assert result.returncode == 1
    assert "u_reg1 is" in result.stdout and "over 40.0 um" in result.stdout


def test_moved_spare_fails(tmp_path):
    result = check(*layout(tmp_path, [(20, 20)], [(30, 30)], moved="spare_00_0_nand2x1"))
    assert result.returncode == 1
    assert "spare_00_0_nand2x1 moved" in result.stdout


def test_sites_cover_every_register(tmp_path):
    objects, _ = layout(tmp_path, [(10, 95), (125, 30), (190, 5), (100, 80)], [])
    sites = tmp_path / "sites.tsv"
    result = subprocess.run([sys.executable, SCRIPT, "sites", str(objects), str(sites), "--pitch", "60",
                             "--clearance", "6", "--reach", "34", "--dense-reach", "20", "--dense", "u_reg3"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    points = [tuple(float(value) for value in line.split("\t")[1:3]) for line in sites.read_text().splitlines()]
    for x, y in [(10, 95), (125, 30), (190, 5)]:
        assert min(abs(x - a) + abs(y - b) for a, b in points) <= 34
    assert min(abs(100 - a) + abs(80 - b) for a, b in points) <= 20
    for a, b in points:
        assert not (74 <= a <= 126 and b <= 66), (a, b)
