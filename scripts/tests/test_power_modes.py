import json
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).parents[1] / "signoff" / "power_modes.py"
sys.path.insert(0, str(SCRIPT.parent))
import netlists  # noqa: E402
import power_modes  # noqa: E402

WORKLOAD = """test workload: clk 10.000 ns, evt_clk 12.500 ns, seed 1, 4 images expected
MARK ctl_idle 1 11250.000
MARK first_event 0 20003.100
MARK marker 0 45003.100
MARK ctl_frame_start 1 45150.000
MARK ctl_frame_start 0 45160.000
MARK ctl_conv_done 1 127200.000
MARK first_event 1 400003.100
MARK marker 1 425003.100
MARK ctl_frame_start 1 425150.000
MARK ctl_conv_done 1 507200.000
FIGURE bp_start_ns 1171506
FIGURE bp_end_ns 1335606
BENCH PASS
"""

BLOCK = """Group                    Internal    Switching      Leakage        Total
                            Power        Power        Power        Power (Watts)
------------------------------------------------------------------------
Sequential           4.591405e-02 6.623788e-03 4.411140e-05 5.258195e-02  19.4%
Combinational        2.829444e-02 5.967351e-02 8.693186e-05 8.805489e-02  32.4%
Clock                2.045016e-02 9.798443e-03 3.091406e-05 3.027952e-02  11.2%
Macro                1.005316e-01 0.000000e+00 9.668751e-05 1.006282e-01  37.1%
Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
------------------------------------------------------------------------
Total                1.951570e-01 7.608838e-02 2.586315e-04 2.715040e-01 100.0%
                            71.9%        28.0%         0.1%
"""


def partition(name, total):
    return f"""PARTITION {name}
     Internal    Switching      Leakage        Total
        Power        Power        Power        Power (Watts)
----------------------------------------------------
 3.791021e-02 9.152489e-03 5.264007e-05 {total} {name}
"""


def session(annotated="saif          600000\nunannotated    11496\n",
            gated="GATED 70 gates, 15092 pins, 0 without activity from the run\n"):
    parts = "".join(partition(name, f"{0.04 + index / 1000:.6e}") for index, name in enumerate(power_modes.PARTITIONS))
    return f"PARTITIONS u_part0 u_part1 u_part2 u_part3\n{annotated}{gated}BLOCK\n{BLOCK}{parts}DONE\n"


# WINDOWS
def test_workload_windows_are_the_last_frame():
    windows = power_modes.workload_windows(power_modes.marks(WORKLOAD), power_modes.figures(WORKLOAD), 1)
    assert windows["deposition"] == (400003.1, 425003.1)
    assert windows["convolution"] == (425150.0, 507200.0)
    assert windows["backprojection"] == (1171506.0, 1335606.0)


def test_a_window_that_never_closes_fails():
    text = WORKLOAD.replace("MARK ctl_conv_done 1 507200.000\n", "")
    with pytest.raises(netlists.Missing, match="ctl_conv_done"):
        power_modes.workload_windows(power_modes.marks(text), power_modes.figures(text), 1)


def test_a_missing_backprojection_figure_fails():
    text = WORKLOAD.replace("FIGURE bp_end_ns 1335606\n", "")
    with pytest.raises(netlists.Missing, match="bp_end_ns"):
        power_modes.workload_windows(power_modes.marks(text), power_modes.figures(text), 1)


def test_a_run_without_markers_fails():
    with pytest.raises(netlists.Missing, match="no frame marker"):
        power_modes.workload_windows(power_modes.marks("MARK ctl_idle 1 100.000\n"), {}, 1)


def test_a_run_that_is_not_the_power_frame_fails():
    with pytest.raises(netlists.Missing, match="not the power frame 3"):
        power_modes.workload_windows(power_modes.marks(WORKLOAD), power_modes.figures(WORKLOAD), 3)


def test_dump_windows():
    assert power_modes.dump_window("POWER DUMP ON 20000.000\nPOWER DUMP OFF 122000.000\n") == (20000.0, 122000.0)
    with pytest.raises(netlists.Missing, match="never opened"):
        power_modes.dump_window("BENCH PASS\n")
    with pytest.raises(netlists.Missing, match="never closed"):
        power_modes.dump_window("POWER DUMP ON 20000.000\nBENCH FAIL bist: watchdog expired\n")
    with pytest.raises(netlists.Missing, match="no window given"):
        power_modes.dump_window("POWER FAIL no window given for x.saif\n")


# REPORTS
def test_session_figures_in_milliwatts():
    result = power_modes.power_report(session())
    assert result["total"] == pytest.approx(271.504)
    assert result["internal"] == pytest.approx(195.157)
    assert result["clock"] == pytest.approx(30.27952)
    assert result["macro"] == pytest.approx(100.6282)
    assert result["partitions"]["u_part3"] == pytest.approx(43.0)
    assert (result["annotated"], result["pins"]) == (600000, 611496)


def test_a_failed_session_gives_its_reason():
    with pytest.raises(netlists.Missing, match="SPEF /x.spef not found"):
        power_modes.power_report("PARTITIONS u_part0\nFAIL  SPEF /x.spef not found\n")


def test_a_report_without_a_group_row_fails():
    with pytest.raises(netlists.Missing, match="Clock"):
        power_modes.power_report(session().replace("Clock  ", "Clocks "))


def test_a_session_without_activity_from_the_file_fails():
    with pytest.raises(netlists.Missing, match="activity file"):
        power_modes.power_report(session(annotated="unannotated 611496\n"))


def test_a_session_gives_the_gated_trees():
    result = power_modes.power_report(session(gated="GATED 70 gates, 15092 pins, 1 without activity from the run\n"
                                                    "GATED MISSING u_part1/clkbuf_0_u_conv\\/engine_clk/X\n"))
    assert result["gated"] == {"gates": 70, "pins": 15092, "missing": ["u_part1/clkbuf_0_u_conv\\/engine_clk/X"]}
    assert not power_modes.gated_check("convolution", result["gated"])[0]


def test_a_session_that_lists_fewer_gated_pins_than_it_counts_fails():
    with pytest.raises(netlists.Missing, match="counts 2 gated pins"):
        power_modes.power_report(session(gated="GATED 70 gates, 15092 pins, 2 without activity from the run\n"
                                               "GATED MISSING u_part1/x/CLK\n"))


def test_a_session_without_the_gated_trees_fails():
    with pytest.raises(netlists.Missing, match="gated clock trees"):
        power_modes.power_report(session(gated=""))


def test_a_missing_partition_row_fails():
    text = session().replace(" u_part2\n", " u_part9\n")
    with pytest.raises(netlists.Missing, match="u_part2"):
        power_modes.power_report(text)


def test_instance_table_lists_leaf_cells(tmp_path):
    report = tmp_path / "instances.txt"
    report.write_text(partition("u_part0", "4.0e-02")
                      + " 6.2e-03 0.0e+00 5.2e-06 6.2e-03 u_part0/g_bank\\[3\\].u_bank.u_sram\\/u_macro\n")
    output = tmp_path / "instances.tsv"
    assert power_modes.instance_table(str(report), str(output)) == 1
    assert "u_part0/g_bank[3].u_bank.u_sram/u_macro\t" in output.read_text()


def test_signoff_figure(tmp_path):
    (tmp_path / "report.json").write_text(json.dumps({"figures": {"power_mw": 35.83}}))
    assert power_modes.signoff_figure(str(tmp_path)) == 35.83
    with pytest.raises(netlists.Missing, match="not found"):
        power_modes.signoff_figure(str(tmp_path / "none"))


# THE SCRIPT
def test_a_missing_spef_fails_the_script(tmp_path):
    done = subprocess.run([sys.executable, str(SCRIPT), "--top-spef", str(tmp_path / "none.spef")],
                          capture_output=True, text=True, timeout=60,
                          env={"SIGNOFF_SCRIPTS_WORK": str(tmp_path), "PATH": "/usr/bin:/bin"})
    assert done.returncode == 1
    assert f"FAIL  chofu_dep: SPEF {tmp_path / 'none.spef'} not found" in done.stdout
    assert done.stdout.rstrip().endswith("0 passed, 1 failed")


# ACTIVITY FILES
RAW = r"""// Generated by verilated_saif
(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(PROGRAM_NAME "Verilator")
(DIVIDER / )
(TIMESCALE 1ps)
(DURATION 5000000)
 (INSTANCE TOP
  (INSTANCE chofu_tb
   (NET
    (evt_clk (T0 4500000) (T1 500000) (TZ 0) (TX 0) (TB 0) (TC 160))
   )
   (INSTANCE power_dump
   )
   (INSTANCE dut
    (NET
     (clk (T0 4500000) (T1 500000) (TZ 0) (TX 0) (TB 0) (TC 200))
    )
    (INSTANCE done_rdata[17]$_DFFE_PN0P_
     (NET
      (CLK (T0 4500000) (T1 500000) (TZ 0) (TX 0) (TB 0) (TC 200))
     )
     (INSTANCE $unnamedudp1
     )
    )
    (INSTANCE u_part0
     (NET
      (g_bank[2].u_bank.u_sram/net6945 (T0 4750000) (T1 250000) (TZ 0) (TX 0) (TB 0) (TC 50))
      (net[7] (T0 4750000) (T1 250000) (TZ 0) (TX 0) (TB 0) (TC 50))
     )
     (INSTANCE g_bank[0].u_bank.u_sram/u_macro
      (NET
       (A_ADDR\[3\] (T0 4750000) (T1 250000) (TZ 0) (TX 0) (TB 0) (TC 50))
      )
      (INSTANCE $unnamedudp1
       (NET
        (inner (T0 4750000) (T1 250000) (TZ 0) (TX 0) (TB 0) (TC 50))
       )
      )
     )
    )
   )
  )
 )
)
"""


def test_a_window_saif_counts_from_the_window(tmp_path):
    raw = tmp_path / "mode.saif.raw"
    raw.write_text(RAW)
    assert power_modes.window_saif(str(raw), str(tmp_path / "mode.saif"), str(tmp_path / "pins.tcl"),
                                   4000.0, 5000.0) == "TOP/chofu_tb/dut"
    text = (tmp_path / "mode.saif").read_text()
    assert "(DURATION 1000000)" in text
    assert "(clk (T0 500000) (T1 500000) (TZ 0) (TX 0) (TB 0) (TC 200))" in text
    assert "(INSTANCE done_rdata\\[17\\]$_DFFE_PN0P_\n" in text
    assert "unnamed" not in text and "u_sram" not in text and "inner" not in text
    assert "(net\\[7\\] (T0 750000)" in text
    assert text.count("(") == text.count(")")
    assert (tmp_path / "pins.tcl").read_text() == "activity {u_part0/g_bank\\[0\\].u_bank.u_sram\\/u_macro/A_ADDR[3]} 0.05 0.25\n"


def test_a_saif_that_ends_elsewhere_fails(tmp_path):
    raw = tmp_path / "mode.saif.raw"
    raw.write_text(RAW)
    with pytest.raises(netlists.Missing, match="not at the window's end"):
        power_modes.window_saif(str(raw), str(tmp_path / "mode.saif"), str(tmp_path / "pins.tcl"), 4000.0,
                                6000.0)


def test_a_saif_without_the_design_fails(tmp_path):
    raw = tmp_path / "mode.saif.raw"
    raw.write_text(RAW.replace("INSTANCE dut", "INSTANCE bench"))
    with pytest.raises(netlists.Missing, match="no instance dut"):
        power_modes.window_saif(str(raw), str(tmp_path / "mode.saif"), str(tmp_path / "pins.tcl"), 4000.0,
                                5000.0)


def test_a_saif_without_duration_fails(tmp_path):
    raw = tmp_path / "mode.saif.raw"
    raw.write_text(RAW.replace("(DURATION 5000000)\n", ""))
    with pytest.raises(netlists.Missing, match="no DURATION"):
        power_modes.window_saif(str(raw), str(tmp_path / "mode.saif"), str(tmp_path / "pins.tcl"), 4000.0,
                                5000.0)


def test_clock_periods(tmp_path):
    saif = tmp_path / "mode.saif"
    saif.write_text("(SAIFILE\n(TIMESCALE 1ps)\n(DURATION 40000000)\n (INSTANCE chofu_tb\n  (NET\n"
                    "   (clk (T0 20000000) (T1 20000000) (TZ 0) (TX 0) (TB 0) (TC 4000))\n"
                    "   (evt_clk (T0 20000000) (T1 20000000) (TZ 0) (TX 0) (TB 0) (TC 6400))\n")
    periods = power_modes.clock_periods(str(saif))
    assert periods == {"clk": pytest.approx(20.0), "evt_clk": pytest.approx(12.5)}
    saif.write_text(saif.read_text().replace("(TC 6400)", "(TC 0)"))
    with pytest.raises(netlists.Missing, match="no toggles of evt_clk"):
        power_modes.clock_periods(str(saif))


def test_sdc_periods():
    assert power_modes.sdc_periods("func") == {"clk": 10.0, "evt_clk": 12.5}
    assert power_modes.sdc_periods("shift") == {"clk": 40.0, "evt_clk": 40.0}
