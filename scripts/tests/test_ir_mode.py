import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).parents[1] / "signoff"))
import ir_mode  # noqa: E402
import netlists  # noqa: E402

HEADER = "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"


def write(path, text):
    path.write_text(text)
    return str(path)


def test_table_and_levels(tmp_path):
    table = write(tmp_path / "t.tsv", HEADER + "u_part0/g_bank\\[0\\].u_sram/u_macro\t1\t0\t0\t2e-3\n"
                  "u_part0/_123_\t1\t0\t0\t1e-3\nu_part1/_123_\t1\t0\t0\t4e-3\nspine_buf\t1\t0\t0\t5e-4\n")
    watts = ir_mode.read_table(table)
    assert watts["u_part0/g_bank[0].u_sram/u_macro"] == 2e-3
    top, inside = ir_mode.split_levels(watts, "u_part0")
    assert top == {"u_part0": pytest.approx(3e-3), "u_part1": 4e-3, "spine_buf": 5e-4}
    assert inside == {"g_bank[0].u_sram/u_macro": 2e-3, "_123_": 1e-3}


@pytest.mark.parametrize("text, message", [
    ("name\ttotal\nx\t1\n", "unexpected header"),
    (HEADER + "x\t1\t0\t0\n", "4 fields"),
    (HEADER + "x\t1\t0\t0\tnan?\n", "is not a number"),
    (HEADER, "holds no instance"),
])
def test_bad_table_fails(tmp_path, text, message):
    with pytest.raises(netlists.Missing, match=message):
        ir_mode.read_table(write(tmp_path / "t.tsv", text))


def test_missing_table_fails(tmp_path):
    with pytest.raises(netlists.Missing, match="not found"):
        ir_mode.read_table(str(tmp_path / "none.tsv"))


def test_feed_boxes(tmp_path):
    config = write(tmp_path / "c.toml", '[power]\nsources.VDD = [["TopMetal2", 549.8, 5.0], ["TopMetal2", 549.8, 2962.3]]\n')
    boxes = ir_mode.feed_sources(config, 30.0, 2967.3)
    assert boxes["VDD"] == ["{TopMetal2 534.800 0.000 564.800 30.000}", "{TopMetal2 534.800 2937.300 564.800 2967.300}"]


def test_worst_node(tmp_path):
    text = ("Instance,Terminal,Layer,X location,Y location,Voltage\n"
            "a,VDD,Metal1,1.0,2.0,1.079\nb,VDD,Metal1,3.0,4.0,1.071\n")
    assert ir_mode.worst_node(write(tmp_path / "v.csv", text), "VDD") == pytest.approx((0.009, "b", 3.0, 4.0))
    ground = text.replace("1.079", "0.004").replace("1.071", "0.001")
    assert ir_mode.worst_node(write(tmp_path / "g.csv", ground), "VSS") == pytest.approx((0.004, "a", 1.0, 2.0))


def test_worst_node_bad_file_fails(tmp_path):
    with pytest.raises(netlists.Missing, match="unexpected header"):
        ir_mode.worst_node(write(tmp_path / "v.csv", "a,b,c\n"), "VDD")
    with pytest.raises(netlists.Missing, match="holds no node"):
        ir_mode.worst_node(write(tmp_path / "e.csv", "Instance,Terminal,Layer,X location,Y location,Voltage\n"), "VDD")
