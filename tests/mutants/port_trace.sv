// Top bench with a running hash of every top-level output, sampled every 2.5 ns.

module port_trace;

  chofu_tb tb ();

  localparam longint unsigned FNV_PRIME = 64'd1099511628211;

  longint unsigned hash = 64'd1469598103934665603;
  longint unsigned samples = 0;
  longint unsigned changes = 0;
  logic [127:0]    last = '0;
  logic [127:0]    outputs;

  assign outputs = {tb.dut.evt_tready, tb.dut.img_tvalid, tb.dut.img_tdata, tb.dut.img_tlast,
                    tb.dut.axil_awready, tb.dut.axil_wready, tb.dut.axil_bvalid, tb.dut.axil_bresp,
                    tb.dut.axil_arready, tb.dut.axil_rvalid, tb.dut.axil_rdata, tb.dut.axil_rresp,
                    tb.dut.scan_out};

  // Every output holds for at least 10 ns, so a 2.5 ns sample sees each change, and its time
  initial begin
    #0.3;
    forever begin
      #2.5;
      if (outputs !== last) begin
        hash = (hash ^ outputs[63:0]) * FNV_PRIME;
        hash = (hash ^ outputs[127:64]) * FNV_PRIME;
        hash = (hash ^ 64'($realtime * 10.0)) * FNV_PRIME;
        changes++;
        last = outputs;
      end
      samples++;
      if (samples % 4000 == 0) $display("TRACE %0.1f %016h %0d", $realtime, hash, changes);
    end
  end

  final $display("TRACE END %0.1f %016h %0d", $realtime, hash, changes);

endmodule
