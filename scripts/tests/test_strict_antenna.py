"""The stricter antenna probe on one gate drawn here: a Metal1 wire of 32 um2 on 0.13 um2 of gate (ratio 246.48 with its pad) must
fail, one of 3.2 um2 (ratio 25) must pass, and a missing GDS must not pass."""
import pathlib
import subprocess
import sys

import klayout.db as pya

SCRIPT = pathlib.Path(__file__).parents[1] / "strict_antenna.py"


def gate_gds(path, wire_um):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("probe")

    def box(layer, *corners):
        cell.shapes(layout.layer(layer, 0)).insert(pya.DBox(*corners))

    box(1, 0, 0, 1.0, 1.0)  # Activ
    box(5, 0.435, -0.5, 0.565, 2.0)  # GatPoly across it: a gate of 0.13 x 1.0 um
    box(5, 0.3, 2.0, 0.7, 2.4)  # poly pad
    box(6, 0.42, 2.12, 0.58, 2.28)  # Cont
    box(8, 0.35, 2.05, 0.65, 2.35)  # Metal1 over the contact
    box(8, 0.35, 2.05, 0.51, 2.05 + wire_um)  # Metal1 wire, 0.16 um wide
    layout.write(str(path))


def probe(tmp_path, gds):
    run = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(gds), "--topcell", "probe",
                          "--out", str(tmp_path / "run")], capture_output=True, text=True)
    return run.returncode, run.stdout


def test_long_wire_on_a_gate_fails(tmp_path):
    gate_gds(tmp_path / "bad.gds", 200.0)
    code, out = probe(tmp_path, tmp_path / "bad.gds")
    assert code == 1, out
    assert "246.48 (over the limit from Ant.b_Metal1)" in out


def test_short_wire_on_a_gate_passes(tmp_path):
    gate_gds(tmp_path / "good.gds", 20.0)
    code, out = probe(tmp_path, tmp_path / "good.gds")
    assert code == 0, out
    assert "PASS: no gate over 220 (0 marked" in out


def test_missing_gds_does_not_pass(tmp_path):
    code, out = probe(tmp_path, tmp_path / "none.gds")
    assert code == 2, out
