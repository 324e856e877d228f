import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parents[1]))
import abstract_envelope  # noqa: E402


def lef(left=4.175, pin_x=10.0, layers=("Metal1", "Metal2"), extra=""):
    obs = "".join(f"    LAYER {layer} ;\n     RECT  {left} 0 100 50 ;\n" for layer in layers)
    return ("VERSION 5.8 ;\nMACRO part\n  SIZE 100 BY 50 ;\n"
            f"  PIN a\n    PORT\n      LAYER Metal2 ;\n        RECT {pin_x} 0 {pin_x + 0.2} 0.8 ;\n    END\n  END a\n"
            f"  OBS\n{obs}{extra}  END\nEND part\n")


def run(tmp_path, final, routed):
    final_path = tmp_path / "final.lef"
    routed_path = tmp_path / "routed.lef"
    final_path.write_text(final)
    routed_path.write_text(routed)
    code = abstract_envelope.main(["abstract_envelope.py", str(final_path), str(routed_path)])
    return code, final_path.read_text()


def test_equal_abstracts_pass_unchanged(tmp_path):
    code, text = run(tmp_path, lef(), lef())
    assert code == 0 and text == lef()


def test_smaller_final_obstruction_takes_the_routed_one(tmp_path):
    code, text = run(tmp_path, lef(left=4.8), lef(left=4.175))
    assert code == 0 and text == lef(left=4.175)


def test_larger_final_obstruction_fails_and_changes_nothing(tmp_path):
    code, text = run(tmp_path, lef(left=4.0), lef(left=4.175))
    assert code == 1 and text == lef(left=4.0)


def test_final_layer_missing_from_routed_fails(tmp_path):
    code, text = run(tmp_path, lef(layers=("Metal1", "Metal3")), lef())
    assert code == 1


def test_pins_that_differ_fail(tmp_path):
    code, text = run(tmp_path, lef(left=4.8, pin_x=12.0), lef())
    assert code == 1 and text == lef(left=4.8, pin_x=12.0)


def test_unread_obs_line_fails(tmp_path):
    code, _ = run(tmp_path, lef(extra="    POLYGON 0 0 1 1 1 0 ;\n"), lef())
    assert code == 1


def test_missing_obs_section_fails(tmp_path):
    code, _ = run(tmp_path, "VERSION 5.8 ;\nMACRO part\nEND part\n", lef())
    assert code == 1


def test_missing_file_fails(tmp_path):
    routed = tmp_path / "routed.lef"
    routed.write_text(lef())
    assert abstract_envelope.main(["abstract_envelope.py", str(tmp_path / "none.lef"), str(routed)]) == 1
