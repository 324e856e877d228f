import json
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).parents[1] / "signoff" / "feed_currents.py"
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
CONFIG = """[power]
sources.VDD = [["TopMetal2", 50.0, 5.0], ["TopMetal2", 50.0, 195.0]]
sources.VSS = [["TopMetal2", 100.0, 5.0]]
"""


def layout(folder, vdd, vss, power_mw=108.0):
    (folder / "ir").mkdir()
    (folder / "report.json").write_text(json.dumps({"figures": {"die_height_um": 200.0, "power_mw": power_mw}}))
    (folder / "ir" / "VDD.current.csv").write_text(HEADER + vdd)
    (folder / "ir" / "VSS.current.csv").write_text(HEADER + vss)
    (folder / "config.toml").write_text(CONFIG)


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), "--signoff", str(folder), "--config",
                           str(folder / "config.toml"), "--volts", "1.0"], capture_output=True, text=True)


# Each rail carries 108 mA at 108 mW and 1 V
VDD = ("TopMetal2,50.0,25.0,TopMetal2,50.0,45.0,6.0e-02\n"
       "TopMetal2,50.0,190.0,TopMetal2,58.0,120.0,4.8e-02\n"
       "TopMetal2,50.0,25.0,TopMetal2,90.0,25.0,6.0e-02\n"
       "Metal5,50.0,30.0,Metal5,50.0,50.0,1.0e-01\n")
VSS = "TopMetal2,100.0,35.0,TopMetal2,100.0,45.0,1.08e-01\n"


def test_feeds_add_up(tmp_path):
    layout(tmp_path, VDD, VSS)
    done = run(tmp_path)
    assert done.returncode == 0, done.stdout
    rows = [line.split()[:4] for line in done.stdout.splitlines()]
    assert ["VDD", "south", "50.0", "60.00"] in rows
    assert ["VDD", "north", "50.0", "48.00"] in rows
    assert ["VSS", "south", "100.0", "108.00"] in rows
    assert "0 failed" in done.stdout


def test_feed_without_crossing_fails(tmp_path):
    layout(tmp_path, VDD.replace("50.0,190.0,TopMetal2,58.0,120.0", "50.0,190.0,TopMetal2,58.0,170.0"), VSS)
    done = run(tmp_path)
    assert done.returncode == 1
    assert "FAIL  VDD feed at x 50.0 (north): 0 segments" in done.stdout


def test_lost_current_fails(tmp_path):
    layout(tmp_path, VDD, VSS, power_mw=150.0)
    done = run(tmp_path)
    assert done.returncode == 1
    assert "FAIL  VDD: the feeds carry 108.0 mA" in done.stdout


def test_bad_header_fails(tmp_path):
    layout(tmp_path, VDD, VSS)
    (tmp_path / "ir" / "VSS.current.csv").write_text("layer,x,y\n" + VSS)
    done = run(tmp_path)
    assert done.returncode == 1
    assert "unexpected header" in done.stdout


def test_missing_report_fails(tmp_path):
    done = run(tmp_path)
    assert done.returncode == 1
    assert "report.json not found" in done.stdout


def test_nodes_on_the_cut_count_once(tmp_path):
    nodes = ("TopMetal2,50.0,30.0,TopMetal2,50.0,40.0,6.0e-02\n"
             "TopMetal2,50.0,40.0,TopMetal2,50.0,50.0,6.0e-02\n"
             "TopMetal2,50.0,190.0,TopMetal2,58.0,120.0,4.8e-02\n")
    layout(tmp_path, nodes, VSS)
    done = run(tmp_path)
    assert done.returncode == 0, done.stdout
    assert ["VDD", "south", "50.0", "60.00"] in [line.split()[:4] for line in done.stdout.splitlines()]
