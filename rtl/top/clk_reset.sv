// Configuration clock gate and the reset synchronizers of both clock domains.
module clk_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic evt_clk,
  input  logic evt_rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic rst_core_n,
  output logic rst_evt_n,
  output logic rst_core_evt_n
);

  logic cfg_phase_q;

  // RESET SYNCHRONIZERS
  rst_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  // rst_n on evt_clk, for the event input's ready flag alone
  rst_sync u_rst_core_evt (
    .clk       (evt_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_evt_n)
  );

  rst_sync u_rst_evt (
    .clk       (evt_clk),
    .rst_n_in  (evt_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_evt_n)
  );

  // CONFIGURATION CLOCK
  // The phase is held at 0 in reset, so cfg_clk stays low until the core reset is released.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_phase_q <= 1'b0;
    end else begin
      cfg_phase_q <= ~cfg_phase_q;
    end
  end

  clk_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_phase_q),
    .test_enable (test_mode),
    .gclk        (cfg_clk)
  );

endmodule
