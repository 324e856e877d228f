"""DRC in windows on one strip of the kit's SRAM: clean it passes, with a Metal1 fill shape 0.5 um wide drawn
inside the strip it must report an M1Fil.a1 finding, and a GDS without the named cell must not pass."""
import os
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).parents[1] / "drc_windows.py"
SRAM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/gds" \
    / "RM_IHPSG13_1P_1024x64_c2_bm_bist.gds"


def windows(tmp_path, *extra, cells="^RM_IHPSG13_1P_ROWDEC8$"):
    run = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(SRAM), "--cells", cells, "--out",
                          str(tmp_path / "run"), "--limit", "1", "--mp", "4", *extra],
                         capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def test_clean_strip_passes(tmp_path):
    code, out = windows(tmp_path)
    assert code == 0, out
    assert "PASS: no marker away from the cuts" in out


def test_narrow_fill_is_found(tmp_path):
    code, out = windows(tmp_path, "--fault")
    assert code == 1, out
    assert "FINDING: M1Fil.a1: 1 at" in out


def test_no_such_cell_does_not_pass(tmp_path):
    code, out = windows(tmp_path, cells="^no_such_cell$")
    assert code != 0, out
