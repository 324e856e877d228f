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


MEMORIES = """MEMORY u_part0/g_bank[0].u_bank.u_sram/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
MEMORY u_img_buffer.g_buffer[0].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
MEMORIES
     Internal    Switching      Leakage        Total
        Power        Power        Power        Power (Watts)
----------------------------------------------------
 6.000000e-03 0.000000e+00 5.000000e-06 6.005000e-03 u_part0/g_bank\\[0\\].u_bank.u_sram\\/u_macro
 2.000000e-03 0.000000e+00 5.000000e-06 2.005000e-03 u_img_buffer.g_buffer\\[0\\].u_sram.u_macro
"""


def session(annotated="saif          600000\nunannotated    11496\n",
            gated="GATED 70 gates, 15092 pins, 0 without activity from the run\n", memories=MEMORIES, block=BLOCK,
            liberty="LIBERTY /pdk/cells.lib\nLIBERTY /pdk/sram.lib\n"):
    parts = "".join(partition(name, f"{0.04 + index / 1000:.6e}") for index, name in enumerate(power_modes.PARTITIONS))
    return (f"{liberty}PARTITIONS u_part0 u_part1 u_part2 u_part3\n{annotated}{gated}BLOCK\n{block}{parts}{memories}"
            "DONE\n")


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


def test_a_session_gives_each_memory():
    memories = power_modes.power_report(session())["memories"]
    assert memories["u_part0/g_bank[0].u_bank.u_sram/u_macro"] == ("RM_IHPSG13_1P_1024x64_c2_bm_bist",
                                                                   (6e-3, 0.0, 5e-6, 6.005e-3))
    assert len(memories) == 2


def test_a_session_without_the_memories_fails():
    with pytest.raises(netlists.Missing, match="did not report the memories"):
        power_modes.power_report(session(memories=""))
    with pytest.raises(netlists.Missing, match="lists 1 memories and reports the power of 2"):
        power_modes.power_report(session(memories=MEMORIES.replace("MEMORY u_img", "NOTE u_img")))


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


def test_instance_table_with_replaced_rows(tmp_path):
    report = tmp_path / "instances.txt"
    report.write_text(" 6.2e-03 0.0e+00 5.2e-06 6.2e-03 u_part0/g_bank\\[3\\].u_bank.u_sram\\/u_macro\n"
                      " 1.0e-06 1.0e-06 1.0e-09 2.0e-06 u_part0/x\n")
    output = tmp_path / "instances.tsv"
    power_modes.instance_table(str(report), str(output), {"u_part0/g_bank[3].u_bank.u_sram/u_macro": (1, 0, 0, 1)})
    assert "u_part0/g_bank[3].u_bank.u_sram/u_macro\t1.000000e+00\t0.000000e+00\t0.000000e+00\t1.000000e+00" \
        in output.read_text()
    with pytest.raises(netlists.Missing, match="no row for u_part1/y"):
        power_modes.instance_table(str(report), str(output), {"u_part1/y": (1, 0, 0, 1)})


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
 (INSTANCE power_window_state
  (NET
   (opened (T0 4000000) (T1 1000000) (TZ 0) (TX 0) (TB 0) (TC 1))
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
    assert "power_window_state" not in text and "opened" not in text
    assert "(net\\[7\\] (T0 750000)" in text
    assert text.count("(") == text.count(")")
    assert (tmp_path / "pins.tcl").read_text() == "activity {u_part0/g_bank\\[0\\].u_bank.u_sram\\/u_macro/A_ADDR[3]} 0.05 0.25\n"


def test_a_package_ahead_of_the_bench_is_left_out(tmp_path):
    raw = tmp_path / "mode.saif.raw"
    package = " (INSTANCE power_window_state\n  (NET\n   (opened (T0 4000000) (T1 1000000) (TZ 0) (TX 0) (TB 0) (TC 1))\n  )\n )\n"
    raw.write_text(RAW.replace(package, "").replace(" (INSTANCE TOP\n", package + " (INSTANCE TOP\n"))
    assert power_modes.window_saif(str(raw), str(tmp_path / "mode.saif"), str(tmp_path / "pins.tcl"),
                                   4000.0, 5000.0) == "TOP/chofu_tb/dut"
    text = (tmp_path / "mode.saif").read_text()
    assert "opened" not in text and "(clk (T0 500000)" in text
    assert text.count("(") == text.count(")")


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


# SRAM ACCESSES
BANK = "u_part0/g_bank[0].u_bank.u_sram/u_macro"
BUFFER = "u_img_buffer.g_buffer[0].u_sram.u_macro"

# The session without the SRAM clock pins' energy: 5.0 and 0.5 mW less in the two rows, the macro group and the total
WITHOUT = session(memories=MEMORIES.replace(" 6.000000e-03 0.000000e+00 5.000000e-06 6.005000e-03",
                                            " 1.000000e-03 0.000000e+00 5.000000e-06 1.005000e-03")
                  .replace(" 2.000000e-03 0.000000e+00 5.000000e-06 2.005000e-03",
                           " 1.500000e-03 0.000000e+00 5.000000e-06 1.505000e-03"),
                  block=BLOCK.replace("1.005316e-01 0.000000e+00 9.668751e-05 1.006282e-01",
                                      "9.503160e-02 0.000000e+00 9.668751e-05 9.512820e-02")
                  .replace("1.951570e-01 7.608838e-02 2.586315e-04 2.715040e-01",
                           "1.896570e-01 7.608838e-02 2.586315e-04 2.660040e-01"),
                  liberty="LIBERTY /pdk/cells.lib\nLIBERTY /work/liberty/sram.lib\n")

COUNTS = ("SRAM ACCESS chofu_tb.dut.u_part0.g_bank[0].u_bank.u_sram/u_macro.power_access "
          "A 50 0 0 0 0 30 20 0 BIST 100 0 0 0 0 0 0 0 UNSETTLED 0\n"
          "SRAM ACCESS chofu_tb.dut.u_img_buffer.g_buffer[0].u_sram.u_macro.power_access "
          "A 80 0 10 0 0 0 10 0 BIST 100 0 0 0 0 0 0 0 UNSETTLED 0\n")


def test_counted_access_replaces_the_clock_pins_share():
    before, without = power_modes.power_report(session()), power_modes.power_report(WITHOUT)
    after = power_modes.with_counted_access(before, without, {BANK: 8.0, BUFFER: 1.0})
    assert after["memories"][BANK][1] == pytest.approx((9e-3, 0.0, 5e-6, 9.005e-3))
    assert after["total"] == pytest.approx(271.504 + 3.0 + 0.5)
    assert after["macro"] == pytest.approx(100.6282 + 3.5)
    assert after["internal"] == pytest.approx(195.157 + 3.5)
    assert after["clock"] == before["clock"]
    assert after["partitions"]["u_part0"] == pytest.approx(40.0 + 3.0)
    assert after["partitions"]["u_part1"] == before["partitions"]["u_part1"]
    assert before["total"] == pytest.approx(271.504)


def test_counted_access_needs_every_sram_and_a_copy_that_changes_only_them():
    before, without = power_modes.power_report(session()), power_modes.power_report(WITHOUT)
    with pytest.raises(netlists.Missing, match="the counts and the session differ"):
        power_modes.with_counted_access(before, without, {BANK: 8.0})
    moved = power_modes.power_report(WITHOUT.replace("2.045016e-02 9.798443e-03 3.091406e-05 3.027952e-02",
                                                     "2.045016e-02 9.798443e-03 3.091406e-05 3.127952e-02"))
    with pytest.raises(netlists.Missing, match="clock power moved"):
        power_modes.with_counted_access(before, moved, {BANK: 8.0, BUFFER: 1.0})
    fallen = power_modes.power_report(WITHOUT.replace("1.896570e-01 7.608838e-02 2.586315e-04 2.660040e-01",
                                                      "1.886570e-01 7.608838e-02 2.586315e-04 2.650040e-01"))
    with pytest.raises(netlists.Missing, match="the total falls by 6.500 mW, the SRAMs' rows by 5.500 mW"):
        power_modes.with_counted_access(before, fallen, {BANK: 8.0, BUFFER: 1.0})
    with pytest.raises(netlists.Missing, match="rises without"):
        power_modes.with_counted_access(without, before, {BANK: 8.0, BUFFER: 1.0})
    with pytest.raises(netlists.Missing, match="read the same Liberty files"):
        power_modes.with_counted_access(before, power_modes.power_report(session()), {BANK: 8.0, BUFFER: 1.0})


def access_files(tmp_path, bank_men=0.5):
    saif = tmp_path / "mode.saif"
    nets = "".join(f"      ({pin} (T0 {1000000 - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n"
                   for pin, high, toggles in (("A_CLK", 500000, 200), ("A_MEN", 100000, 20), ("A_WEN", 200000, 20),
                                              ("A_REN", 0, 0), ("A_BIST_CLK", 500000, 200), ("A_BIST_MEN", 0, 0),
                                              ("A_BIST_WEN", 0, 0), ("A_BIST_REN", 0, 0)))
    saif.write_text("(SAIFILE\n(TIMESCALE 1ps)\n(DURATION 1000000)\n (INSTANCE TOP\n  (INSTANCE chofu_tb\n"
                    "   (INSTANCE dut\n    (INSTANCE u_img_buffer.g_buffer\\[0\\].u_sram.u_macro\n     (NET\n"
                    f"{nets}     )\n    )\n   )\n  )\n )\n)\n")
    bank = "u_part0/g_bank\\[0\\].u_bank.u_sram\\/u_macro"
    commands = [(pin, 0.2, duty) for pin, duty in (("A_CLK", 0.5), ("A_MEN", bank_men), ("A_WEN", 0.2),
                                                   ("A_REN", 0.3), ("A_BIST_CLK", 0.5), ("A_BIST_MEN", 0),
                                                   ("A_BIST_WEN", 0), ("A_BIST_REN", 0))]
    (tmp_path / "mode_pins.tcl").write_text("".join(f"activity {{{bank}/{pin}}} {density} {duty}\n"
                                                    for pin, density, duty in commands))
    return str(saif)


def test_counted_access_from_a_run_and_its_saif(tmp_path, capsys):
    before, without = power_modes.power_report(session()), power_modes.power_report(WITHOUT)
    energies = {"RM_IHPSG13_1P_1024x64_c2_bm_bist": {port: [0, 0, 0.8, 0, 0, 68.0, 86.0, 94.0]
                                                     for port in ("A", "A_BIST")}}
    after, rows = power_modes.counted_access("deposition", "workload", before, without, COUNTS,
                                             access_files(tmp_path), 10.0, energies, str(tmp_path))
    counted = {name: row[4] for name, row in zip((BANK, BUFFER), sorted(rows, key=lambda row: row[0] != BANK))}
    assert counted[BANK] == pytest.approx((30 * 68.0 + 20 * 86.0) / 1000)
    assert counted[BUFFER] == pytest.approx((10 * 86.0 + 10 * 0.8) / 1000)
    assert after["total"] == pytest.approx(271.504 - 5.5 + counted[BANK] + counted[BUFFER])
    assert "30 reads, 30 writes, 0 both" in capsys.readouterr().out
    assert (tmp_path / "sram_access_deposition.txt").is_file()


def test_counts_beyond_the_saif_fail_the_mode(tmp_path):
    before, without = power_modes.power_report(session()), power_modes.power_report(WITHOUT)
    energies = {"RM_IHPSG13_1P_1024x64_c2_bm_bist": {port: [0] * 8 for port in ("A", "A_BIST")}}
    with pytest.raises(netlists.Missing, match="more than the 40.0 edges with A_MEN high"):
        power_modes.counted_access("deposition", "workload", before, without, COUNTS,
                                   access_files(tmp_path, bank_men=0.4), 10.0, energies, str(tmp_path))
    with pytest.raises(netlists.Missing, match="no count in the run"):
        power_modes.counted_access("deposition", "workload", before, without, COUNTS.splitlines()[0] + "\n",
                                   access_files(tmp_path), 10.0, energies, str(tmp_path))
