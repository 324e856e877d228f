// Register block on clk: decode, control and status registers, and table and partition accesses.
module cfg_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // From the AXI4-Lite slave
  input  logic             req,
  input  logic             req_write,
  input  logic [15:0]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic             req_strb_ok,
  output logic             done,
  output logic             done_err,
  output logic [31:0]      done_rdata,
  // Control and status
  output logic             tables_loaded,
  output logic             accept_en,
  output logic [15:0]      tof_scale,
  output logic             bist_start,
  output logic             drop_clear,
  input  logic             pass_busy,
  input  logic             readout_busy,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [19:0]      bist_fail,
  input  logic [31:0]      drop_count,
  input  logic [31:0]      frame_count,
  // View rotation copy
  output logic             rot_write,
  output logic [3:0]       rot_addr,
  output logic [31:0]      rot_wdata,
  // Crystal tables
  output logic             tbl_req,
  output logic             tbl_write,
  output logic [8:0]       tbl_addr,
  output logic [31:0]      tbl_wdata,
  input  logic             tbl_ack,
  input  logic             tbl_rvalid,
  input  logic [31:0]      tbl_rdata,
  // Partition register buses
  output logic [3:0]       part_valid,
  output logic             part_write,
  output logic [5:0]       part_addr,
  output logic [31:0]      part_wdata,
  input  logic [3:0]       part_rvalid,
  input  logic [3:0][31:0] part_rdata
);

  localparam logic [31:0] CHIP_ID = 32'h4344_4550;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    TABLE = 2'd1,
    PART  = 2'd2,
    DONE  = 2'd3
  } state_t;

  state_t      state_q;
  logic        done_err_q;
  logic [31:0] done_rdata_q;
  logic        tables_loaded_q;
  logic        accept_q;
  logic [15:0] tof_scale_q;
  logic        bist_start_q;
  logic        drop_clear_q;
  logic        tbl_req_q;
  logic [3:0]  part_valid_q;
  logic        part_write_q;
  logic [5:0]  part_addr_q;
  logic [31:0] part_wdata_q;
  logic        part_go;
  logic        rvalid_q;
  logic [31:0] rdata_q;

  // DECODE
  logic       aligned;
  logic       sel_id;
  logic       sel_ctrl;
  logic       sel_status;
  logic       sel_tof;
  logic       sel_drop;
  logic       sel_frame;
  logic       sel_fail;
  logic       sel_rot;
  logic       sel_weight;
  logic       sel_kernel;
  logic       sel_crystal;
  logic       sel_local;
  logic       mapped;
  logic       coeff_locked;
  logic       error;
  logic [3:0] view;
  logic [1:0] part;
  logic       start;
  logic [31:0] local_rdata;

  assign aligned = (req_addr[1:0] == 2'b00);
  assign sel_id = aligned & (req_addr[15:2] == 14'h0000);
  assign sel_ctrl = aligned & (req_addr[15:2] == 14'h0001);
  assign sel_status = aligned & (req_addr[15:2] == 14'h0002);
  assign sel_tof = aligned & (req_addr[15:2] == 14'h0003);
  assign sel_drop = aligned & (req_addr[15:2] == 14'h0004);
  assign sel_frame = aligned & (req_addr[15:2] == 14'h0005);
  assign sel_fail = aligned & (req_addr[15:2] == 14'h0006);
  assign sel_rot = aligned & (req_addr[15:6] == 10'h004);
  assign sel_weight = aligned & (req_addr[15:6] == 10'h008);
  assign sel_kernel = aligned & (req_addr[15:9] == 7'h02);
  assign sel_crystal = aligned & (req_addr[15:11] == 5'h02);
  assign sel_local = sel_id | sel_ctrl | sel_status | sel_tof | sel_drop | sel_frame | sel_fail;
  assign mapped = sel_local | sel_rot | sel_weight | sel_kernel | sel_crystal;

  // Coefficients are fixed while a pass runs, and nothing behind the BIST may be written during it.
  assign coeff_locked = (sel_rot | sel_weight | sel_kernel) & (pass_busy | bist_busy);
  assign error = ~mapped | (req_write & (~req_strb_ok | coeff_locked | (sel_crystal & bist_busy)));

  assign view = sel_kernel ? req_addr[8:5] : req_addr[5:2];
  assign part = view[1:0];
  assign start = req & (state_q == IDLE);

  always_comb begin
    local_rdata = '0;
    if (sel_id) begin
      local_rdata = CHIP_ID;
    end
    if (sel_ctrl) begin
      local_rdata = {31'b0, tables_loaded_q};
    end
    if (sel_status) begin
      local_rdata = {26'b0, |bist_fail, bist_done, bist_busy, readout_busy, pass_busy, tables_loaded_q & ~pass_busy & ~bist_busy};
    end
    if (sel_tof) begin
      local_rdata = {16'b0, tof_scale_q};
    end
    if (sel_drop) begin
      local_rdata = drop_count;
    end
    if (sel_frame) begin
      local_rdata = frame_count;
    end
    if (sel_fail) begin
      local_rdata = {12'b0, bist_fail};
    end
  end

  // ACCESS SEQUENCE
  // The request registers change only on a request, in a state other than IDLE, or with read data
  // from a partition, so they stop between accesses. req comes from the AXI4-Lite slave on cfg_clk.
  logic access_clk;

  clk_gate u_access_gate (
    .clk         (clk),
    .enable      (req | (state_q != IDLE) | (|part_rvalid)),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      done_err_q <= 1'b0;
      done_rdata_q <= '0;
      tbl_req_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (req) begin
            done_err_q <= error;
            done_rdata_q <= '0;
            if (error) begin
              state_q <= DONE;
            end else if (sel_crystal && !(bist_busy && !req_write)) begin
              tbl_req_q <= 1'b1;
              state_q <= TABLE;
            end else if ((sel_rot || sel_weight || sel_kernel) && !req_write) begin
              state_q <= PART;
            end else begin
              done_rdata_q <= req_write ? 32'b0 : local_rdata;
              state_q <= DONE;
            end
          end
        end
        TABLE: begin
          if (tbl_ack) begin
            tbl_req_q <= 1'b0;
          end
          if (tbl_ack && req_write) begin
            state_q <= DONE;
          end
          if (tbl_rvalid) begin
            done_rdata_q <= tbl_rdata;
            state_q <= DONE;
          end
        end
        PART: begin
          if (rvalid_q) begin
            done_rdata_q <= rdata_q;
            state_q <= DONE;
          end
        end
        DONE: begin
          if (!req) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign done = (state_q == DONE);
  assign done_err = done_err_q;
  assign done_rdata = done_rdata_q;

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_loaded_q <= 1'b0;
      accept_q <= 1'b0;
      bist_start_q <= 1'b0;
      drop_clear_q <= 1'b0;
    end else begin
      bist_start_q <= 1'b0;
      drop_clear_q <= 1'b0;
      if (bist_busy) begin
        tables_loaded_q <= 1'b0;
      end else if (start && !error && req_write && sel_ctrl) begin
        tables_loaded_q <= req_wdata[0] & ~req_wdata[1];
        bist_start_q <= req_wdata[1];
        drop_clear_q <= req_wdata[2];
      end
      accept_q <= tables_loaded_q & ~bist_busy;
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      tof_scale_q <= '0;
    end else if (start && !error && req_write && sel_tof) begin
      tof_scale_q <= req_wdata[15:0];
    end
  end

  assign tables_loaded = tables_loaded_q;
  assign accept_en = accept_q;
  assign tof_scale = tof_scale_q;
  assign bist_start = bist_start_q;
  assign drop_clear = drop_clear_q;

  // Rotation copy, tables and partitions
  assign rot_write = start & ~error & req_write & sel_rot;
  assign rot_addr = req_addr[5:2];
  assign rot_wdata = req_wdata;

  assign tbl_req = tbl_req_q;
  assign tbl_write = req_write;
  assign tbl_addr = req_addr[10:2];
  assign tbl_wdata = req_wdata;

  // Partition bus port registers, shared by the four spines
  assign part_go = start & ~error & (sel_rot | sel_weight | sel_kernel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid_q <= '0;
      rvalid_q <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        part_valid_q[p] <= part_go & (part == 2'(p));
      end
      rvalid_q <= |part_rvalid;
    end
  end

  always_ff @(posedge access_clk) begin
    if (part_go) begin
      part_write_q <= req_write;
      part_addr_q <= sel_kernel ? {1'b1, view[3:2], req_addr[4:2]} : {3'b000, sel_weight, view[3:2]};
      part_wdata_q <= req_wdata;
    end
    if (|part_rvalid) begin
      rdata_q <= part_rdata[0] & {32{part_rvalid[0]}} | part_rdata[1] & {32{part_rvalid[1]}} | part_rdata[2] & {32{part_rvalid[2]}} | part_rdata[3] & {32{part_rvalid[3]}};
    end
  end

  assign part_valid = part_valid_q;
  assign part_write = part_write_q;
  assign part_addr = part_addr_q;
  assign part_wdata = part_wdata_q;

endmodule
