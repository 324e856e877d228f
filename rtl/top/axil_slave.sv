// AXI4-Lite slave on cfg_clk, handing each access to the register block on clk.
module axil_slave (
  input  logic        cfg_clk,
  input  logic        rst_n,
  // AXI4-Lite
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [15:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [15:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  // Register block
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_strb_ok,
  input  logic        done,
  input  logic        done_err,
  input  logic [31:0] done_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        ready_q;
  logic        aw_held_q;
  logic [15:0] aw_addr_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic        w_strb_ok_q;
  logic        ar_held_q;
  logic [15:0] ar_addr_q;
  logic        write_done_q;
  logic        read_done_q;
  logic        write_go;
  logic        read_go;
  logic        req_q;
  logic        req_write_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        req_strb_ok_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  // ADDRESS AND DATA CHANNELS
  assign axil_awready = ready_q & ~aw_held_q;
  assign axil_wready = ready_q & ~w_held_q;
  assign axil_arready = ready_q & ~ar_held_q;

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      if (axil_awvalid && axil_awready) begin
        aw_held_q <= 1'b1;
      end else if (axil_bvalid && axil_bready) begin
        aw_held_q <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        w_held_q <= 1'b1;
      end else if (axil_bvalid && axil_bready) begin
        w_held_q <= 1'b0;
      end
      if (axil_arvalid && axil_arready) begin
        ar_held_q <= 1'b1;
      end else if (axil_rvalid && axil_rready) begin
        ar_held_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (axil_awvalid && axil_awready) begin
      aw_addr_q <= axil_awaddr;
    end
    if (axil_wvalid && axil_wready) begin
      w_data_q <= axil_wdata;
      w_strb_ok_q <= (axil_wstrb == 4'b1111);
    end
    if (axil_arvalid && axil_arready) begin
      ar_addr_q <= axil_araddr;
    end
  end

  // ACCESS REQUEST
  // A complete write goes ahead of a read held at the same time, so the read sees its data.
  assign write_go = aw_held_q & w_held_q & ~write_done_q;
  assign read_go = ar_held_q & ~read_done_q & ~write_go;

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      req_write_q <= 1'b0;
      write_done_q <= 1'b0;
      read_done_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
      rvalid_q <= 1'b0;
      rresp_q <= OKAY;
    end else begin
      if (!req_q && !done && (write_go || read_go)) begin
        req_q <= 1'b1;
        req_write_q <= write_go;
      end else if (req_q && done) begin
        req_q <= 1'b0;
        if (req_write_q) begin
          write_done_q <= 1'b1;
          bvalid_q <= 1'b1;
          bresp_q <= done_err ? SLVERR : OKAY;
        end else begin
          read_done_q <= 1'b1;
          rvalid_q <= 1'b1;
          rresp_q <= done_err ? SLVERR : OKAY;
        end
      end
      if (axil_bvalid && axil_bready) begin
        bvalid_q <= 1'b0;
        write_done_q <= 1'b0;
      end
      if (axil_rvalid && axil_rready) begin
        rvalid_q <= 1'b0;
        read_done_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!req_q && !done && (write_go || read_go)) begin
      req_addr_q <= write_go ? aw_addr_q : ar_addr_q;
      req_wdata_q <= w_data_q;
      req_strb_ok_q <= w_strb_ok_q;
    end
    if (req_q && done && !req_write_q) begin
      rdata_q <= done_rdata;
    end
  end

  assign req = req_q;
  assign req_write = req_write_q;
  assign req_addr = req_addr_q;
  assign req_wdata = req_wdata_q;
  assign req_strb_ok = req_strb_ok_q;
  assign axil_bvalid = bvalid_q;
  assign axil_bresp = bresp_q;
  assign axil_rvalid = rvalid_q;
  assign axil_rresp = rresp_q;
  assign axil_rdata = rdata_q;

endmodule
