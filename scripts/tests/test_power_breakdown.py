import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).parent
sys.path.insert(0, str(HERE.parent))
import power_breakdown  # noqa: E402

MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
LIBERTY = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib" \
    / f"{MACRO}_slow_1p08V_125C.lib"
PINS = ["A_CLK", "A_MEN", "A_WEN", "A_REN", "A_DLY", "A_BIST_CLK", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN",
        "A_BIST_REN"]
BUSES = {"A_ADDR": 10, "A_DIN": 64, "A_BM": 64, "A_DOUT": 64, "A_BIST_ADDR": 10, "A_BIST_DIN": 64, "A_BIST_BM": 64}
WINDOW_NS = 100000


def macro_power(tmp_path, men, wen, ren):
    """Internal power in mW of one macro at 10 ns whose enables have these duties, every other pin still."""
    if shutil.which("sta") is None:
        pytest.fail("sta is not on PATH")
    if not LIBERTY.is_file():
        pytest.fail(f"{LIBERTY} not found")
    ports = PINS + list(BUSES)
    lines = [f"module one ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in PINS]
    lines += [f"  {'output' if bus == 'A_DOUT' else 'input'} [{width - 1}:0] {bus};" for bus, width in BUSES.items()]
    lines += [f"  {MACRO} u_sram ({', '.join(f'.{port}({port})' for port in ports)});", "endmodule"]
    (tmp_path / "one.v").write_text("\n".join(lines) + "\n")

    def net(name, duty, toggles):
        high = round(duty * WINDOW_NS)
        return f"({name} (T0 {WINDOW_NS - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n"

    nets = net("A_CLK", 0.5, 20000) + net("A_BIST_CLK", 0.5, 20000) + net("A_DLY", 1, 0)
    nets += net("A_MEN", men, 4000 if 0 < men < 1 else 0) + net("A_WEN", wen, 4000 if 0 < wen < 1 else 0)
    nets += net("A_REN", ren, 4000 if 0 < ren < 1 else 0)
    nets += "".join(net(pin, 0, 0) for pin in ("A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"))
    nets += "".join(net(f"{bus}\\[{index}\\]", 0, 0) for bus, width in BUSES.items() for index in range(width))
    (tmp_path / "one.saif").write_text("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n"
                                       f"(TIMESCALE 1ns)\n(DURATION {WINDOW_NS})\n(INSTANCE tb\n(INSTANCE dut\n(NET\n"
                                       f"{nets})\n))\n)\n")
    (tmp_path / "one.tcl").write_text(f"read_liberty {LIBERTY}\nread_verilog {tmp_path / 'one.v'}\nlink_design one\n"
                                      "create_clock -name clk -period 10 [get_ports A_CLK]\n"
                                      f"read_saif -scope tb/dut {tmp_path / 'one.saif'}\n"
                                      "report_power -instances [get_cells u_sram] -digits 6\n")
    done = subprocess.run(["sta", "-no_init", "-exit", str(tmp_path / "one.tcl")], capture_output=True, text=True,
                          timeout=120)
    found = re.search(r"^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+u_sram\s*$", done.stdout, flags=re.M)
    if found is None:
        pytest.fail(f"no power for the macro:\n{done.stdout}{done.stderr}")
    return float(found.group(1)) * 1e3


def energies():
    return power_breakdown.clock_energies(str(LIBERTY))["A"]


def test_the_liberty_gives_every_state_of_the_enables():
    table = dict(energies())
    assert len(table) == 8
    assert table["A_MEN  & A_WEN  & !A_REN"] == pytest.approx(86.2251)
    assert table["A_MEN  & !A_WEN & A_REN"] == pytest.approx(68.0395)


@pytest.mark.parametrize("duties", [(1.0, 1.0, 0.0), (1.0, 0.0, 1.0), (1.0, 0.5, 0.5), (0.15, 0.075, 0.075),
                                    (0.8, 0.0, 0.8)])
def test_opensta_weighs_the_enables_as_independent(tmp_path, duties):
    measured = macro_power(tmp_path, *duties)
    assert measured == pytest.approx(power_breakdown.access_power(energies(), duties, 1e8, False), rel=0.02,
                                     abs=0.01)


def test_alternating_reads_and_writes_are_undercounted(tmp_path):
    measured = macro_power(tmp_path, 1.0, 0.5, 0.5)
    exclusive = power_breakdown.access_power(energies(), (1.0, 0.5, 0.5), 1e8, True)
    assert exclusive == pytest.approx(0.5 * 8.62251 + 0.5 * 6.80395)
    assert measured < 0.85 * exclusive


def test_exclusive_accesses_share_the_enable_between_reads_and_writes():
    # A bank in deposition: reads and writes in separate cycles, the enable high in both
    exclusive = power_breakdown.access_power(energies(), (0.15, 0.075, 0.075), 1e8, True)
    assert exclusive == pytest.approx(0.075 * 8.62251 + 0.075 * 6.80395)
    # An image buffer in backprojection: written in half of the broadcast write cycles, never read
    exclusive = power_breakdown.access_power(energies(), (0.125, 0.25, 0.0), 1e8, True)
    assert exclusive == pytest.approx(0.125 * 8.62251 + 0.125 * 0.08383)
