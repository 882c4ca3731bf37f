"""The strict antenna check (scripts/antenna_strict.py) on small drawn layouts: one gate whose Metal1
reaches a chosen ratio, with or without a diode that Metal1 joins."""
import pathlib
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent


def um(value):
    return int(round(value * 1000))


def draw(path, ratio, diode=False):
    """A 0.5 um2 gate (GatPoly over Activ), a contact on its poly, and Metal1 of ratio times its area."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))

    box(1, 0, 0, 2, 1)                  # Activ
    box(5, 0.75, -0.5, 1.25, 2.5)       # GatPoly: 0.5 x 1 um over Activ
    box(6, 0.9, 1.9, 1.1, 2.1)          # Cont on the poly
    length = ratio * 0.5 / 0.5          # Metal1 0.5 um wide
    box(8, 0.75, 1.75, 0.75 + length, 2.25)
    if diode:
        # An n+ diffusion of 1 um2 in the substrate, contacted and joined by the same Metal1.
        box(1, 10, 3, 11, 4)
        box(6, 10.4, 3.4, 10.6, 3.6)
        box(8, 10, 2.25, 11, 4)
    layout.write(str(path))


def check(tmp_path, name, ratio, diode=False):
    gds = tmp_path / f"{name}.gds"
    draw(gds, ratio, diode)
    return subprocess.run([sys.executable, "scripts/antenna_strict.py", str(gds), "TOP", str(tmp_path / name),
                           "--threads", "2"], cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_fails_above_what_may_stand(tmp_path):
    # Bad input: a ratio of 300 against the kit's 200, no diode.
    result = check(tmp_path, "bad", 300)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: cell TOP" in result.stdout
    assert "Ant.b_Metal1 300.00" in result.stdout
    assert "ANTENNA STRICT FAIL" in result.stdout


def test_a_ratio_up_to_220_stands(tmp_path):
    result = check(tmp_path, "mid", 210)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "stands: cell TOP" in result.stdout
    assert "ANTENNA STRICT PASS" in result.stdout


def test_clean_gate_passes(tmp_path):
    result = check(tmp_path, "good", 150)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 markers" in result.stdout
    assert "ANTENNA STRICT PASS" in result.stdout


def test_a_diode_that_metal1_joins_protects(tmp_path):
    result = check(tmp_path, "diode", 300, diode=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 markers" in result.stdout


def test_a_missing_gds_fails(tmp_path):
    result = subprocess.run([sys.executable, "scripts/antenna_strict.py", str(tmp_path / "none.gds"), "TOP",
                             str(tmp_path / "none")], cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "can't run: no GDS" in result.stdout
