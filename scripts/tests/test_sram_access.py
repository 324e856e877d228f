import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).parent
sys.path.insert(0, str(HERE.parent / "signoff"))
import netlists  # noqa: E402
import sram_access  # noqa: E402

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
LIBERTY = KIT / "lib" / f"{MACRO}_slow_1p08V_125C.lib"
BANK = "u_part0/g_bank[0].u_bank.u_sram/u_macro"
BUFFER = "u_img_buffer.g_buffer[0].u_sram.u_macro"

# A bank that reads in 30 and writes in 20 of 100 edges, and a buffer written in 10 edges with WEN high in 20
LINES = ("SRAM ACCESS chofu_tb.dut.u_part0.g_bank[0].u_bank.u_sram/u_macro.power_access "
         "A 50 0 0 0 0 30 20 0 BIST 100 0 0 0 0 0 0 0 UNSETTLED 0\n"
         "SRAM ACCESS chofu_tb.dut.u_img_buffer.g_buffer[0].u_sram.u_macro.power_access "
         "A 80 0 10 0 0 0 10 0 BIST 100 0 0 0 0 0 0 0 UNSETTLED 0\n")


def energies():
    return {port: sram_access.state_energies(groups) for port, groups in sram_access.clock_energies(str(LIBERTY)).items()}


def pins(men, wen, ren, toggles=200):
    found = {"A_CLK": (0.5, toggles), "A_BIST_CLK": (0.5, toggles)}
    found.update({"A_MEN": (men, 0), "A_WEN": (wen, 0), "A_REN": (ren, 0)})
    found.update({f"A_BIST_{name}": (0.0, 0) for name in sram_access.ENABLES})
    return found


# LIBERTY
def test_every_state_of_the_enables_has_one_energy():
    table = energies()
    assert table["A"][6] == pytest.approx(86.2251)      # write
    assert table["A"][5] == pytest.approx(68.0395)      # read
    assert table["A"][7] == pytest.approx(94.0001)      # both
    assert table["A"][2] == pytest.approx(0.8383)       # WEN without MEN
    assert table["A"][0] == 0 and table["A"][4] == 0
    assert table["A_BIST"] == table["A"]


def test_a_liberty_with_a_state_left_out_fails(tmp_path):
    text = LIBERTY.read_text()
    start = text.index("pin(A_CLK)")
    text = text[:start] + text[start:].replace('when : "A_MEN  & !A_WEN & A_REN";', 'when : "A_MEN  & A_WEN & A_REN";', 1)
    broken = tmp_path / "broken.lib"
    broken.write_text(text)
    groups = sram_access.clock_energies(str(broken))["A"]
    with pytest.raises(netlists.Missing, match="matches 0"):
        sram_access.state_energies(groups)


def test_the_copy_without_clock_energy_zeroes_only_the_clock_pins(tmp_path):
    output = sram_access.without_clock_energy(str(LIBERTY), str(tmp_path / "copy.lib"))
    groups = sram_access.clock_energies(output)
    assert all(energy == 0 for port in groups for _, energy in groups[port])
    original, copy = LIBERTY.read_text(), pathlib.Path(output).read_text()
    assert copy[:copy.index("pin(A_CLK)")] == original[:original.index("pin(A_CLK)")]
    assert "values (94.0001)" in original and "values (94.0001)" not in copy


# COUNTS
def test_counts_are_named_as_opensta_names_the_cells():
    found = sram_access.counts("POWER DUMP OFF 20.000\n" + LINES, "chofu_tb")
    assert set(found) == {BANK, BUFFER}
    assert found[BANK]["A"] == [50, 0, 0, 0, 0, 30, 20, 0]
    assert sram_access.summary(found[BANK]) == [30, 20, 0, 0, 0, 100]
    assert sram_access.summary(found[BUFFER]) == [0, 10, 0, 0, 10, 100]


@pytest.mark.parametrize("text, reason", [
    ("", "no SRAM access count"),
    (LINES.replace("A 50 0", "A -50 0"), "negative"),
    (LINES.replace(" UNSETTLED 0\n", "\n", 1), "unparsed"),
    (LINES.replace("chofu_tb.dut.u_img", "scan_shift_tb.dut.u_img"), "unparsed"),
    (LINES + LINES.splitlines()[0] + "\n", "counted twice"),
])
def test_bad_count_lines_fail(text, reason):
    with pytest.raises(netlists.Missing, match=reason):
        sram_access.counts(text, "chofu_tb")


def test_counts_that_agree_with_the_saif_pass():
    found = sram_access.counts(LINES, "chofu_tb")
    assert sram_access.check(BANK, found[BANK], pins(0.5, 0.2, 0.3), 1000.0, 10.0) == []
    assert sram_access.check(BUFFER, found[BUFFER], pins(0.1, 0.2, 0.0), 1000.0, 10.0) == []


@pytest.mark.parametrize("activity, reason", [
    (pins(0.4, 0.2, 0.3), "more than the 40.0 edges with A_MEN high"),
    (pins(0.5, 0.1, 0.3), "20 edges with A_WEN high counted, 10.0"),
    (pins(0.5, 0.2, 0.3, toggles=190), "100 A_CLK edges counted, 190 toggles"),
    ({name: value for name, value in pins(0.5, 0.2, 0.3).items() if name != "A_REN"}, "no activity in the SAIF for A_REN"),
])
def test_counts_against_a_different_saif_fail(activity, reason):
    found = sram_access.counts(LINES, "chofu_tb")
    faults = sram_access.check(BANK, found[BANK], activity, 1000.0, 10.0)
    assert any(reason in fault for fault in faults), faults


def test_unsettled_enables_fail():
    found = sram_access.counts(LINES.replace("UNSETTLED 0", "UNSETTLED 3", 1), "chofu_tb")
    assert "3 edges whose enables changed" in " ".join(sram_access.check(BANK, found[BANK], pins(0.5, 0.2, 0.3),
                                                                         1000.0, 10.0))


def test_counted_energy_and_the_products_of_duties():
    found = sram_access.counts(LINES, "chofu_tb")
    table = energies()
    # 30 reads and 20 writes in 1000 ns
    assert sram_access.access_mw(found[BANK], table, 1000.0) == pytest.approx((30 * 68.0395 + 20 * 86.2251) / 1000)
    # The same duties taken as independent: MEN 0.5, WEN 0.2, REN 0.3
    products = (0.5 * 0.2 * 0.7 * 86.2251 + 0.5 * 0.8 * 0.3 * 68.0395 + 0.5 * 0.2 * 0.3 * 94.0001
                + 0.5 * 0.2 * 0.7 * 0.8383 + 0.5 * 0.8 * 0.3 * 0.6081 + 0.5 * 0.2 * 0.3 * 2.0222) / 10.0
    assert sram_access.independent_mw(pins(0.5, 0.2, 0.3), table, 10.0) == pytest.approx(products)
    assert products < sram_access.access_mw(found[BANK], table, 1000.0)


# ACTIVITY
def test_pin_activity_from_the_saif_and_the_commands(tmp_path):
    saif = tmp_path / "mode.saif"
    saif.write_text("(SAIFILE\n(TIMESCALE 1ps)\n(DURATION 1000000)\n (INSTANCE TOP\n  (INSTANCE chofu_tb\n"
                    "   (INSTANCE dut\n    (INSTANCE u_img_buffer.g_buffer\\[0\\].u_sram.u_macro\n     (NET\n"
                    "      (A_CLK (T0 500000) (T1 500000) (TZ 0) (TX 0) (TB 0) (TC 200))\n"
                    "      (A_MEN (T0 900000) (T1 100000) (TZ 0) (TX 0) (TB 0) (TC 20))\n"
                    "     )\n     (INSTANCE power_access\n      (NET\n"
                    "       (A_MEN (T0 0) (T1 1000000) (TZ 0) (TX 0) (TB 0) (TC 0))\n      )\n     )\n    )\n"
                    "   )\n  )\n )\n)\n")
    commands = tmp_path / "mode_pins.tcl"
    commands.write_text("activity {u_part0/g_bank\\[0\\].u_bank.u_sram\\/u_macro/A_MEN} 0.04 0.5\n"
                        "activity {u_part1/g_bank\\[0\\].u_bank.u_sram\\/u_macro/A_MEN} 0.04 0.9\n")
    window, found = sram_access.pin_activity(str(saif), str(commands), [BANK, BUFFER])
    assert window == pytest.approx(1000.0)
    assert found[BUFFER] == {"A_CLK": (0.5, 200), "A_MEN": (0.1, 20)}
    assert found[BANK] == {"A_MEN": (0.5, 40)}
    commands.write_text("set x 1\n")
    with pytest.raises(netlists.Missing, match="unparsed"):
        sram_access.pin_activity(str(saif), str(commands), [BANK])


# OPENSTA
def one_macro(tmp_path, liberty, duties):
    """Internal power in mW that OpenSTA gives one macro at 10 ns with these enable duties, every other pin still."""
    if shutil.which("sta") is None:
        pytest.fail("sta is not on PATH")
    pins_named = ["A_CLK", "A_MEN", "A_WEN", "A_REN", "A_DLY", "A_BIST_CLK", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN",
                  "A_BIST_REN"]
    buses = {"A_ADDR": 10, "A_DIN": 64, "A_BM": 64, "A_DOUT": 64, "A_BIST_ADDR": 10, "A_BIST_DIN": 64, "A_BIST_BM": 64}
    ports = pins_named + list(buses)
    lines = [f"module one ({', '.join(ports)});"] + [f"  input {pin};" for pin in pins_named]
    lines += [f"  {'output' if bus == 'A_DOUT' else 'input'} [{width - 1}:0] {bus};" for bus, width in buses.items()]
    lines += [f"  {MACRO} u_sram ({', '.join(f'.{port}({port})' for port in ports)});", "endmodule"]
    (tmp_path / "one.v").write_text("\n".join(lines) + "\n")
    script = [f"read_liberty {liberty}", f"read_verilog {tmp_path / 'one.v'}", "link_design one",
              "create_clock -name clk -period 10 [get_ports {A_CLK A_BIST_CLK}]",
              "set_power_activity -input -density 0 -duty 0"]
    for pin, duty in duties.items():
        script.append(f"set_power_activity -input_ports {pin} -density 0 -duty {duty}")
    script.append("report_power -instances [get_cells u_sram] -digits 6")
    (tmp_path / "one.tcl").write_text("\n".join(script) + "\n")
    done = subprocess.run(["sta", "-no_init", "-exit", str(tmp_path / "one.tcl")], capture_output=True, text=True,
                          timeout=120)
    found = re.search(r"^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+u_sram\s*$", done.stdout, flags=re.M)
    if found is None:
        pytest.fail(f"no power for the macro:\n{done.stdout}{done.stderr}")
    return float(found.group(1)) * 1e3


@pytest.mark.parametrize("men, wen, ren", [(1.0, 0.5, 0.5), (0.15, 0.075, 0.075), (0.125, 0.25, 0.0)])
def test_opensta_takes_the_clock_pins_as_products_of_duties(tmp_path, men, wen, ren):
    copy = sram_access.without_clock_energy(str(LIBERTY), str(tmp_path / "copy.lib"))
    full = one_macro(tmp_path, LIBERTY, {"A_MEN": men, "A_WEN": wen, "A_REN": ren})
    without = one_macro(tmp_path, copy, {"A_MEN": men, "A_WEN": wen, "A_REN": ren})
    assert without == pytest.approx(0.0, abs=1e-6)
    assert full - without == pytest.approx(sram_access.independent_mw(pins(men, wen, ren), energies(), 10.0),
                                           rel=1e-4)


# BENCH
BENCH = """`timescale 1ns/1ps
module one (input clk, input men, wen, ren, bist_men, racing);
  RM_IHPSG13_1P_1024x64_c2_bm_bist \\u_a.g[0].u_macro  (.A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren),
    .A_ADDR(10'd0), .A_DIN(64'd0), .A_DLY(1'b1), .A_DOUT(), .A_BM(64'd0), .A_BIST_CLK(clk), .A_BIST_EN(1'b0),
    .A_BIST_MEN(bist_men), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b1), .A_BIST_ADDR(10'd0), .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0));
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_racing (.A_CLK(clk), .A_MEN(racing), .A_WEN(1'b0), .A_REN(1'b1),
    .A_ADDR(10'd0), .A_DIN(64'd0), .A_DLY(1'b1), .A_DOUT(), .A_BM(64'd0), .A_BIST_CLK(clk), .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(10'd0), .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0));
endmodule

module scan_shift_tb;
  logic clk = 1'b0;
  logic men = 1'b0;
  logic wen = 1'b0;
  logic ren = 1'b0;
  logic bist_men = 1'b0;
  logic racing = 1'b0;
  int cycle = 0;

  always #20 clk = ~clk;
  one dut (.clk(clk), .men(men), .wen(wen), .ren(ren), .bist_men(bist_men), .racing(racing));

  // Cycle c: idle, write, read, in turn; the BIST port enabled in every fifth
  always @(posedge clk) begin
    cycle <= cycle + 1;
    men <= #0.1 (cycle % 3 != 0);
    wen <= #0.1 (cycle % 3 == 1);
    ren <= #0.1 (cycle % 3 == 2);
    bist_men <= #0.1 (cycle % 5 == 0);
    racing <= #0.01 ~racing;
  end
endmodule
"""


def test_the_bench_counts_each_state_of_the_enables(tmp_path):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on PATH")
    (tmp_path / "tb.sv").write_text(BENCH)
    sources = [str(tmp_path / "tb.sv"), str(HERE.parent / "signoff" / "power_window.sv"),
               str(KIT / "verilog" / f"{MACRO}.v"), str(KIT / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    build = subprocess.run(["verilator", "--timing", "--binary", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "-DPOWER_SHIFT",
                            "--Mdir", str(tmp_path / "obj"), "--top-module", "scan_shift_tb", "-o", "bench"] + sources,
                           capture_output=True, text=True, timeout=600)
    assert build.returncode == 0, build.stderr[-2000:]
    # The rising edges from 460 to 1620 ns, 30 of them
    done = subprocess.run([str(tmp_path / "obj" / "bench"), f"+power_saif={tmp_path / 'x.saif'}",
                           "+power_from_ns=420", "+power_to_ns=1620"], capture_output=True, text=True, timeout=60)
    found = sram_access.counts(done.stdout, "scan_shift_tb")
    assert sorted(found) == ["u_a.g[0].u_macro", "u_racing"]
    count = found["u_a.g[0].u_macro"]
    assert count["A"] == [10, 0, 0, 0, 0, 10, 10, 0]
    assert count["A_BIST"] == [0, 24, 0, 0, 0, 6, 0, 0]
    assert count["unsettled"] == 0
    # An enable that changes 10 ps after the edge raced it at every edge
    assert found["u_racing"]["unsettled"] == 30
    assert "POWER DUMP OFF 1620.000" in done.stdout
