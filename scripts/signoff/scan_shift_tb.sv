`timescale 1ns/1ps

module scan_shift_tb;

`ifdef PARTITION
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 20;
`endif
  localparam int PERIOD = 40;
  localparam int MAX_BITS = 4096;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN
  // Shift mode: test_mode and scan_en at 1, resets released, every clock in phase at 40 ns
`ifdef PARTITION
  dep_partition dut (
    .clk (clk), .rst_n (1'b1), .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .bin_valid (1'b0), .bin_data (14'd0), .bin_credit (),
    .ctl_frame_start (1'b0), .ctl_conv_done (), .ctl_bp_start (1'b0), .ctl_idle (),
    .psum_valid (), .psum_data (),
    .cfg_valid (1'b0), .cfg_write (1'b0), .cfg_addr (6'd0), .cfg_wdata (32'd0), .cfg_rvalid (), .cfg_rdata (),
    .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr (10'd0),
    .bist_data (1'b0), .bist_cmp (1'b0), .bist_clr (1'b0), .bist_fail ()
  );
`else
  chofu_dep dut (
    .clk (clk), .rst_n (1'b1), .evt_clk (clk), .evt_rst_n (1'b1),
    .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .evt_tvalid (1'b0), .evt_tready (), .evt_tdata (64'd0),
    .img_tvalid (), .img_tready (1'b0), .img_tdata (), .img_tlast (),
    .axil_aclk (), .axil_awvalid (1'b0), .axil_awready (), .axil_awaddr (16'd0),
    .axil_wvalid (1'b0), .axil_wready (), .axil_wdata (32'd0), .axil_wstrb (4'd0),
    .axil_bvalid (), .axil_bready (1'b0), .axil_bresp (),
    .axil_arvalid (1'b0), .axil_arready (), .axil_araddr (16'd0),
    .axil_rvalid (), .axil_rready (1'b0), .axil_rdata (), .axil_rresp ()
  );
`endif

  // SHIFT AND COMPARE
  // The bit driven before rising edge c sits in the last flop of a chain of length L after edge c+L-1,
  // so it is sampled at the falling edge that follows.
  integer            length [CHAINS];
  integer            invert [CHAINS];
  integer            mismatches [CHAINS];
  integer            unknown [CHAINS];
  logic [31:0]       pattern [CHAINS];
  logic [MAX_BITS-1:0] sent [CHAINS];
  integer            compared;
  integer            seed;
  integer            longest;
  integer            cycle;
  integer            chain;
  integer            value;
  logic              expected;

  initial begin
    compared = 256;
    seed = 1;
    void'($value$plusargs("bits=%d", compared));
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      value = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value;
      if (length[chain] < 1 || length[chain] + compared > MAX_BITS) begin
        $display("BENCH FAIL chain %0d has no usable length (%0d)", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
      unknown[chain] = 0;
      pattern[chain] = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ (chain * 32'h85EBCA6B);
    end

    for (cycle = 0; cycle < longest + compared; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + compared) begin
          expected = sent[chain][cycle - length[chain]] ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: first mismatch at bit %0d, got %b for %b", chain, cycle - length[chain],
                       scan_out[chain], expected);
            mismatches[chain] = mismatches[chain] + 1;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain] = unknown[chain] + 1;
          end
        end
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
        sent[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("CHAIN %0d LENGTH %0d BITS %0d MISMATCHES %0d UNKNOWN %0d", chain, length[chain], compared,
               mismatches[chain], unknown[chain]);
    $display("BENCH DONE");
    $finish;
  end

endmodule
