// Mutant 21 of the partition: in the left zero-padding test of the window's last slot,
// 'int'({preadd_pair[4:0], 1'b0}) + CENTER - i < 0' at i = WINDOW-1, the comparison's constant 0 is a one-bit
// signed constant in the design as Yosys reads it, and the mutant inverts its bit 0, which makes it 1'sb1, that
// is -1. The left side is 2 * pair + CENTER - (WINDOW-1) = 2 * pair - 2 at five taps, an even number, so
// 'x < -1' and 'x < 0' agree on every value, and masked[WINDOW-1] is the same in every state.
// The assertion compares the design's masked[WINDOW-1] with the slot as the mutant masks it, in the 8-bit
// arithmetic of the mutated netlist.
//   SLOT    the slot whose test the modelled mutant changes (WINDOW-1 as drawn; the negative run takes WINDOW-2,
//           where the left side is odd and the change shows at pair 0)
//   MUT_LT  the constant of the mutant's comparison (-1 as drawn; the negative run takes +1)

module conv_pad_check #(
  parameter int WINDOW = 6,
  parameter int CENTER = 3,
  parameter int SLOT = WINDOW - 1,
  parameter logic signed [7:0] MUT_LT = -8'sd1
) (
  input logic [13:0] preadd_pair,
  input logic [15:0] window_slot,
  input logic [15:0] masked_slot
);

  logic signed [7:0] left;
  logic              mutant_zero;

  assign left = $signed(8'({preadd_pair[4:0], 1'b0}) + 8'(CENTER) - 8'(SLOT));
  assign mutant_zero = (left < MUT_LT) | (int'({preadd_pair[4:0], 1'b0}) + CENTER - SLOT > 63);

  always_comb begin
    assert (masked_slot == (mutant_zero ? 16'h0000 : window_slot));
  end

`ifdef COVER
  // Both arms of the test are reached with a sample in the slot: zeroed at pair 0, passed at pair 1.
  always_comb begin
    cover (preadd_pair[4:0] == 5'd0 && window_slot != 16'h0000);
    cover (preadd_pair[4:0] == 5'd1 && window_slot != 16'h0000 && masked_slot == window_slot);
  end
`endif

endmodule

`ifdef NEG_SLOT
bind dep_conv conv_pad_check #(.WINDOW(WINDOW), .CENTER(CENTER), .SLOT(WINDOW - 2)) u_pad_check (
  .preadd_pair (preadd_pair), .window_slot (window_q[WINDOW-2]), .masked_slot (masked[WINDOW-2])
);
`elsif NEG_PLUS_ONE
bind dep_conv conv_pad_check #(.WINDOW(WINDOW), .CENTER(CENTER), .MUT_LT(8'sd1)) u_pad_check (
  .preadd_pair (preadd_pair), .window_slot (window_q[WINDOW-1]), .masked_slot (masked[WINDOW-1])
);
`else
bind dep_conv conv_pad_check #(.WINDOW(WINDOW), .CENTER(CENTER)) u_pad_check (
  .preadd_pair (preadd_pair), .window_slot (window_q[WINDOW-1]), .masked_slot (masked[WINDOW-1])
);
`endif
