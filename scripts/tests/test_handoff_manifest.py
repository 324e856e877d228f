import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parents[1]))
import handoff_manifest  # noqa: E402

TABLE = """        cell_rise(template_1) {
          index_1("0.00100,  0.02340");
          values("1.10000,1.20000");
        }
"""

LIBERTY = """library (block_slow) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02340");
  }
  cell ("block") {
    area : 100.000
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("start") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.20000");
        }
      }
    }
    pin("clk_out") {
      direction : output;
      timing() {
        related_pin : "@CLOCK_OUT_RELATED@";
        timing_type : rising_edge;
@TABLE@      }
    }
    pin("scan_en") {
      direction : input;
    }
    pin("spare") {
      direction : input;
    }
    pin("zero") {
      direction : output;
    }
    pin("VDD") {
      direction : input;
    }
    bus("data") {
      bus_type : data;
      direction : output;
      pin("data[1]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
@TABLE@        }
      }
      pin("data[0]") {
        direction : output;
@DATA0@      }
    }
  }
}
"""

NETLIST = """module block (clk,
    start,
    clk_out,
    scan_en,
    spare,
    zero,
    data);
 input clk;
 input start;
 output clk_out;
 input scan_en;
 input spare;
 output zero;
 output [1:0] data;

 wire tie_net;
 wire zero_net;

 sg13g2_dfrbpq_1 state_q (.CLK(clk),
    .D(start),
    .RESET_B(@RESET@),
    .Q(data[1]));
 sg13g2_tielo tie (.L_LO(tie_net));
 sg13g2_buf_2 zero_buffer (.A(tie_net),
    .X(zero_net));
 sg13g2_buf_2 zero_port (.A(zero_net),
    .X(zero));
 sg13g2_buf_2 data_port (.A(@DATA0_SOURCE@),
    .X(data[0]));
 assign clk_out = clk;
endmodule
"""

DATA0_ARC = """        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
""" + TABLE + """        }
"""


def liberty(clock_out_related="clk", data0=DATA0_ARC):
    text = LIBERTY.replace("@TABLE@", TABLE)
    return text.replace("@CLOCK_OUT_RELATED@", clock_out_related).replace("@DATA0@", data0)


def netlist(reset="scan_en", data0_source="tie_net"):
    return NETLIST.replace("@RESET@", reset).replace("@DATA0_SOURCE@", data0_source)


def test_every_pin_with_an_arc_or_exempt_passes():
    assert handoff_manifest.arc_problems(liberty(), netlist(), "block") == []


def test_arc_related_to_its_own_pin_fails():
    problems = handoff_manifest.arc_problems(liberty(clock_out_related="clk_out"), netlist(), "block")
    assert "rising_edge arc of clk_out related to itself" in problems


def test_connected_input_without_arc_fails():
    problems = handoff_manifest.arc_problems(liberty(), netlist(reset="spare"), "block")
    assert problems == ["input spare has no arc"]


def test_output_from_logic_without_arc_fails():
    problems = handoff_manifest.arc_problems(liberty(data0=""), netlist(data0_source="start"), "block")
    assert problems == ["output data[0] has no arc"]


def test_tied_output_without_arc_passes():
    assert handoff_manifest.arc_problems(liberty(data0=""), netlist(), "block") == []


def test_unparsed_liberty_fails():
    problems = handoff_manifest.arc_problems(liberty().replace("direction : input;", "direction input"), netlist(),
                                             "block")
    assert len(problems) == 1 and problems[0].startswith("unparsed Liberty")


def test_view_without_netlist_fails(tmp_path):
    path = tmp_path / "block_slow.lib"
    path.write_text(liberty())
    problems = handoff_manifest.judge(path, "liberty", "block", path.name)
    assert problems == ["no netlist block.v to find unconnected and tied pins"]
