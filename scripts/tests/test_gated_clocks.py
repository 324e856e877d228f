import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).parent
SIGNOFF = HERE.parent / "signoff"
sys.path.insert(0, str(SIGNOFF))
import power_modes  # noqa: E402

NETLIST = HERE / "gated_clock" / "gated_case.v"
LIBERTY = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib" \
    / "sg13g2_stdcell_slow_1p08V_125C.lib"
WINDOW_NS = 10000
CLOCK_TOGGLES = 2000               # 10 ns clock over the window
GATED_PINS = ["u_gate/GCLK", "u_gclk_buf/A", "u_gclk_buf/X", "u_dummy_load/A", "u_dummy_load/X"] \
    + [f"u_gated_{index}/CLK" for index in range(4)]


# ACTIVITY FILE
def level(toggles, high=None):
    """(T0, T1, TC) of a net with that many toggles; a quiet net is low unless high is set."""
    if toggles:
        return (WINDOW_NS // 2, WINDOW_NS // 2, toggles)
    return (0, WINDOW_NS, 0) if high else (WINDOW_NS, 0, 0)


def saif(gated=0, root=CLOCK_TOGGLES, enable=None, left_out=()):
    """The run of the small case as Verilator writes it: ports, then each cell with its pins."""
    enable = enable or level(0)
    ports = {"clk": level(CLOCK_TOGGLES), "enable": enable, "scan_en": level(0), "free_d": level(0),
             "free_q": level(0)}
    for index in range(4):
        ports[f"d\\[{index}\\]"] = level(100)
        ports[f"q\\[{index}\\]"] = level(0)
    cells = {"u_root": {"A": level(CLOCK_TOGGLES), "X": level(root)},
             "u_gate": {"CLK": level(root), "GATE": enable, "SCE": level(0), "GCLK": level(gated)},
             "u_gclk_buf": {"A": level(gated), "X": level(gated)},
             "u_dummy_load": {"A": level(gated), "X": level(gated)},
             "u_free": {"CLK": level(root), "D": level(0), "RESET_B": level(0, high=True), "Q": level(0)}}
    for index in range(4):
        cells[f"u_gated_{index}"] = {"CLK": level(gated), "D": level(100), "RESET_B": level(0, high=True),
                                     "Q": level(0)}

    def nets(table, cell=None):
        return "".join(f"   ({name} (T0 {t0}) (T1 {t1}) (TZ 0) (TX 0) (TB 0) (TC {tc}))\n"
                       for name, (t0, t1, tc) in table.items() if f"{cell}/{name}" not in left_out)

    text = ("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1ns)\n"
            f"(DURATION {WINDOW_NS})\n(INSTANCE tb\n (INSTANCE dut\n  (NET\n{nets(ports)}  )\n")
    for cell, pins in cells.items():
        listed = nets(pins, cell)
        if listed:
            text += f"  (INSTANCE {cell}\n  (NET\n{listed}  )\n  )\n"
    return text + " )\n)\n)\n"


# SESSION
def session(tmp_path, activity, commands=""):
    """Output of one OpenSTA session on the small case with the given activity file and extra commands."""
    if shutil.which("sta") is None:
        pytest.fail("sta is not on PATH")
    if not LIBERTY.is_file():
        pytest.fail(f"{LIBERTY} not found")
    (tmp_path / "case.saif").write_text(activity)
    script = tmp_path / "case.tcl"
    script.write_text(f"read_liberty {LIBERTY}\nread_verilog {NETLIST}\nlink_design gated_case\n"
                      "create_clock -name clk -period 10 [get_ports clk]\nset_propagated_clock [all_clocks]\n"
                      f"read_saif -scope tb/dut {tmp_path / 'case.saif'}\n{commands}\n"
                      "report_power -instances [get_cells *] -digits 6\nputs DONE\n")
    done = subprocess.run(["sta", "-no_init", "-exit", str(script)], capture_output=True, text=True, timeout=120)
    if "DONE" not in done.stdout:
        pytest.fail(f"the session did not finish:\n{done.stdout}{done.stderr}")
    return done.stdout


def cells(text):
    """Internal and switching power of each cell in uW."""
    rows = power_modes.instance_rows(text)
    assert set(rows) >= {"u_root", "u_gate", "u_gclk_buf", "u_free", "u_gated_0"}, text
    return {name: (row[0] * 1e6, row[1] * 1e6) for name, row in rows.items()}


# WHAT OPENSTA COUNTS BEHIND A GATE
def test_a_closed_gate_silences_its_branch(tmp_path):
    power = cells(session(tmp_path, saif(gated=0)))
    assert power["u_gclk_buf"] == (0.0, 0.0)
    # Left with the data pin's own internal power, under 3% of a flop on the free clock
    assert power["u_gated_0"][0] < 0.03 * power["u_free"][0]


def test_an_open_gate_counts_every_edge(tmp_path):
    power = cells(session(tmp_path, saif(gated=CLOCK_TOGGLES)))
    assert power["u_gated_0"][0] == pytest.approx(power["u_free"][0], rel=0.02)
    assert power["u_gclk_buf"][1] > 0.0


def test_set_power_activity_overrides_the_run_behind_a_gate(tmp_path):
    opened = cells(session(tmp_path, saif(gated=CLOCK_TOGGLES)))
    forced = cells(session(tmp_path, saif(gated=0), "set_power_activity -pins [get_pins {" + " ".join(GATED_PINS)
                           + "}] -density 0.2 -duty 0.5"))
    assert forced["u_gated_0"] == pytest.approx(opened["u_gated_0"], rel=1e-3)
    assert forced["u_gclk_buf"] == pytest.approx(opened["u_gclk_buf"], rel=1e-3)


def test_a_branch_without_activity_takes_it_from_the_enable(tmp_path):
    annotated = cells(session(tmp_path, saif(gated=0)))
    closed = cells(session(tmp_path, saif(gated=0, left_out=GATED_PINS)))
    assert closed["u_gated_0"] == pytest.approx(annotated["u_gated_0"], rel=1e-3)
    # An enable high half the time gives about half the clock's rate, whatever the run did behind the gate.
    half = cells(session(tmp_path, saif(gated=0, enable=level(100), left_out=GATED_PINS)))
    opened = cells(session(tmp_path, saif(gated=CLOCK_TOGGLES)))
    assert 0.4 * opened["u_gated_0"][0] < half["u_gated_0"][0] < 0.6 * opened["u_gated_0"][0]


def test_the_tree_ahead_of_the_gate_keeps_the_clock_rate(tmp_path):
    reference = cells(session(tmp_path, saif(gated=0)))
    slower = cells(session(tmp_path, saif(gated=0, root=CLOCK_TOGGLES // 2)))
    stopped = cells(session(tmp_path, saif(gated=0), "set_power_activity -pins [get_pins {u_root/A u_root/X "
                                                     "u_free/CLK u_gate/CLK}] -density 0 -duty 0"))
    for name in ("u_root", "u_free", "u_gate"):
        assert slower[name] == pytest.approx(reference[name], rel=1e-6)
        assert stopped[name] == pytest.approx(reference[name], rel=1e-6)


def test_a_generated_clock_on_the_gate_output_still_takes_the_run(tmp_path):
    power = cells(session(tmp_path, saif(gated=0), "create_generated_clock -name gated -source [get_ports clk] "
                                                   "-divide_by 2 [get_pins u_gate/GCLK]\n"
                                                   "set_propagated_clock [all_clocks]"))
    assert power["u_gclk_buf"] == (0.0, 0.0)


# THE POWER SCRIPT'S CHECK OF THE GATED TREES
def gated_report(tmp_path, activity):
    text = session(tmp_path, activity, f"source {SIGNOFF / 'gated_clocks.tcl'}\nreport_gated_clock_activity")
    assert "Warning" not in text
    return power_modes.gated_trees(text)


def test_the_gated_tree_is_found_from_the_gate_to_the_flops(tmp_path):
    trees = gated_report(tmp_path, saif(gated=0))
    assert trees == {"gates": 1, "pins": len(GATED_PINS), "missing": []}
    assert power_modes.gated_check("deposition", trees)[0]


def test_a_gated_net_without_activity_fails_the_power_script(tmp_path):
    trees = gated_report(tmp_path, saif(gated=0, left_out=["u_gclk_buf/X"] + GATED_PINS[5:]))
    assert trees["missing"] == ["u_gated_0/CLK", "u_gated_1/CLK", "u_gated_2/CLK", "u_gated_3/CLK", "u_gclk_buf/X"]
    passed, message = power_modes.gated_check("deposition", trees)
    assert not passed
    assert "5 of the 9 pins" in message and "u_gclk_buf/X" in message


def test_a_design_without_clock_gates_fails_the_check():
    passed, message = power_modes.gated_check("idle", {"gates": 0, "pins": 0, "missing": []})
    assert not passed
    assert "no clock gate" in message


def test_a_session_without_the_gated_line_fails():
    with pytest.raises(power_modes.netlists.Missing, match="gated clock trees"):
        power_modes.gated_trees("BLOCK\nDONE\n")
