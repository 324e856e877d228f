import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).parents[1] / "lef_supply_access.py"

HEAD = """VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 80 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 40 0.8 40.2 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  {vdd} ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  60 0 70 20 ;
    END
  END VSS
  OBS
    LAYER Metal3 ;
     RECT  0 0 100 80 ;
    LAYER TopMetal2 ;
{obstructions}  END
END block
END LIBRARY
"""


# The obstruction of a good abstract: everything but each supply pin widened by 4 um on both sides
OPEN = ["0 0 16 80", "16 30 34 80", "34 0 56 80", "56 20 74 80", "74 0 100 80"]


def run(tmp_path, vdd, obstructions):
    lef = tmp_path / "block.lef"
    rects = "".join(f"     RECT  {rect} ;\n" for rect in obstructions)
    lef.write_text(HEAD.format(vdd=vdd, obstructions=rects))
    return subprocess.run([sys.executable, str(SCRIPT), str(lef)], capture_output=True, text=True)


def test_open_channels_pass(tmp_path):
    result = run(tmp_path, "20 0 30 30", OPEN)
    assert result.returncode == 0, result.stdout
    assert "2 of 2 supply pins" in result.stdout


def test_pin_inside_the_outline_fails(tmp_path):
    result = run(tmp_path, "20 20 30 30", OPEN)
    assert result.returncode == 1
    assert "does not touch the outline" in result.stdout


def test_obstruction_over_the_pin_fails(tmp_path):
    result = run(tmp_path, "20 0 30 30", ["0 0 100 80"])
    assert result.returncode == 1
    assert "0 of 2 supply pins" in result.stdout


def test_obstruction_within_spacing_fails(tmp_path):
    result = run(tmp_path, "20 0 30 30", ["0 0 19 80", "19 30 34 80", "34 0 56 80", "56 20 74 80", "74 0 100 80"])
    assert result.returncode == 1
    assert "FAIL  VDD" in result.stdout


def test_other_net_in_the_feed_fails(tmp_path):
    result = run(tmp_path, "62 0 68 30", ["0 0 55 80", "55 30 75 80", "75 0 100 80"])
    assert result.returncode == 1
    assert "pin VSS" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, "20 0 30 30", ["0 0 15 80"])
    lef = tmp_path / "block.lef"
    lef.write_text(lef.read_text().replace("    LAYER TopMetal2 ;\n", "    LAYER TopMetal2 ;\n    SPACING 2 ;\n", 1))
    result = subprocess.run([sys.executable, str(SCRIPT), str(lef)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "unparsed" in result.stdout


def test_missing_obstruction_fails(tmp_path):
    result = run(tmp_path, "20 0 30 30", [])
    assert result.returncode == 1
    assert "neither obstructed" in result.stdout


def test_channel_wider_than_the_margin_fails(tmp_path):
    result = run(tmp_path, "20 0 30 30", ["0 0 15 80", "15 30 35 80", "35 0 56 80", "56 20 74 80", "74 0 100 80"])
    assert result.returncode == 1
    assert "neither obstructed" in result.stdout
