`timescale 1ns/1ps

module chofu_tb;

  // COMMAND CODES
  localparam logic [7:0] OP_WRITE         = 8'h01;
  localparam logic [7:0] OP_READ          = 8'h02;
  localparam logic [7:0] OP_WRITE_READ    = 8'h03;
  localparam logic [7:0] OP_POLL          = 8'h04;
  localparam logic [7:0] OP_CONFIG        = 8'h05;
  localparam logic [7:0] OP_AXIL_MODE     = 8'h06;
  localparam logic [7:0] OP_EVENTS        = 8'h10;
  localparam logic [7:0] OP_GENERATE      = 8'h11;
  localparam logic [7:0] OP_TABLE         = 8'h12;
  localparam logic [7:0] OP_TAIL          = 8'h13;
  localparam logic [7:0] OP_TAIL_END      = 8'h14;
  localparam logic [7:0] OP_SLOT          = 8'h15;
  localparam logic [7:0] OP_WAIT_DRAIN    = 8'h20;
  localparam logic [7:0] OP_WAIT_CYCLES   = 8'h21;
  localparam logic [7:0] OP_WAIT_IMAGE    = 8'h22;
  localparam logic [7:0] OP_WAIT_PIXEL    = 8'h23;
  localparam logic [7:0] OP_WAIT_ACCEPTED = 8'h24;
  localparam logic [7:0] OP_WAIT_NS       = 8'h25;
  localparam logic [7:0] OP_WAIT_PS       = 8'h27;
  localparam logic [7:0] OP_MARK_ACCEPTED = 8'h28;
  localparam logic [7:0] OP_ALIGN         = 8'h29;
  localparam logic [7:0] OP_SINK          = 8'h30;
  localparam logic [7:0] OP_RESET         = 8'h40;
  localparam logic [7:0] OP_RELEASE       = 8'h41;
  localparam logic [7:0] OP_RESET_RANDOM  = 8'h42;
  localparam logic [7:0] OP_RESET_IN_WRITE = 8'h43;
  localparam logic [7:0] OP_CHECK_STALL   = 8'h50;
  localparam logic [7:0] OP_CHECK_DROPS   = 8'h51;
  localparam logic [7:0] OP_CHECK_OVERLAP = 8'h52;
  localparam logic [7:0] OP_READY_LOW     = 8'h53;
  localparam logic [7:0] OP_BP_WINDOW     = 8'h54;
  localparam logic [7:0] OP_OPTIONAL      = 8'h55;
  localparam logic [7:0] OP_BIST_TIMED    = 8'h56;
  localparam logic [7:0] OP_CHECK_QUEUED  = 8'h57;
  localparam logic [7:0] OP_FRAME_CYCLES  = 8'h60;
  localparam logic [7:0] OP_STALL_FIGURE  = 8'h61;
  localparam logic [7:0] OP_RATE_FIGURE   = 8'h62;
  localparam logic [7:0] OP_SETUP         = 8'h7F;
  localparam logic [7:0] OP_END           = 8'hFF;

  // EXPECTED IMAGE KINDS
  localparam logic [7:0] IMAGE_ROWS       = 8'h01;
  localparam logic [7:0] IMAGE_CANDIDATES = 8'h02;
  localparam logic [7:0] IMAGE_FIFO_FULL  = 8'h03;
  localparam logic [7:0] IMAGE_OPTIONAL   = 8'h04;
  localparam logic [7:0] IMAGE_END        = 8'hFF;

  // EVENT SOURCE SEGMENTS
  localparam int SEG_WORD     = 0;
  localparam int SEG_GENERATE = 1;
  localparam int SEG_SLOT     = 2;
  localparam int SEG_TAIL     = 3;

  // REGISTERS AND LIMITS
  localparam logic [1:0]  OKAY           = 2'b00;
  localparam logic [15:0] ADDR_CTRL      = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_DROP      = 16'h0010;
  localparam logic [63:0] HASH_PRIME     = 64'h9E3779B97F4A7C15;
  localparam int          PIXELS         = 4096;
  localparam int          BP_CYCLES      = 16384;  // one pixel per 4 cycles
  localparam int          CONV_CYCLES    = 8192;   // two outputs per cycle
  localparam int          BIST_CYCLES    = 10258;  // march, guard cycles and fail-flag return
  localparam int          MAX_FRAMES     = 64;
  localparam int          WAIT_LIMIT     = 400000; // clk cycles for any single wait

  // PASS TO PASS WITH THE MARKER WAITING AT DISPATCH
  localparam int          IDLE_AFTER_BP  = 17423;  // ctl_bp_start to ctl_idle at the partition pins
  localparam int          CONV_AT_PINS   = 8204;   // ctl_frame_start to ctl_conv_done
  localparam int          LINK_CYCLES    = 2;      // port and spine registers, each way
  localparam int          QUIET_CYCLES   = 8;      // quiet link before a marker is taken
  localparam int          QUEUED_PASS_CYCLES = IDLE_AFTER_BP + LINK_CYCLES + (QUIET_CYCLES - 1) + LINK_CYCLES
                                             + CONV_AT_PINS + LINK_CYCLES + LINK_CYCLES;

  // RUN SETTINGS
  string     test_name;
  int        seed;
  real       clk_period;
  real       evt_period;
  real       watchdog_ns;
  logic [31:0] rng_state;

  // STIMULUS FILES
  logic [95:0] commands [0:16383];
  logic [63:0] expected [0:16383];
  logic [47:0] config_regs [0:1023];
  logic [47:0] config_tables [0:1023];
  int          image_start [0:MAX_FRAMES-1];
  int          image_total;

  // CLOCKS AND PORTS
  logic        clk = 1'b0;
  logic        evt_clk = 1'b0;
  logic        clocks_on = 1'b0;
  logic        rst_n = 1'b0;
  logic        evt_rst_n = 1'b0;

  logic        evt_tvalid = 1'b0;
  logic        evt_tready;
  logic [63:0] evt_tdata = '0;

  logic        img_tvalid;
  logic        img_tready = 1'b0;
  logic [31:0] img_tdata;
  logic        img_tlast;

  logic        axil_aclk;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [15:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [15:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic [19:0] scan_out;

  chofu_dep dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .evt_clk      (evt_clk),
    .evt_rst_n    (evt_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out),
    .evt_tvalid   (evt_tvalid),
    .evt_tready   (evt_tready),
    .evt_tdata    (evt_tdata),
    .img_tvalid   (img_tvalid),
    .img_tready   (img_tready),
    .img_tdata    (img_tdata),
    .img_tlast    (img_tlast),
    .axil_aclk    (axil_aclk),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  // FAILURE AND RANDOM NUMBERS
  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, reason, $realtime);
    $finish;
    wait (1'b0);
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    rng_state = xorshift(rng_state);
    return (limit == 0) ? 0 : rng_state % limit;
  endfunction

  function automatic logic [63:0] hash_step(input logic [63:0] h, input logic [31:0] pixel);
    return h * HASH_PRIME + {32'd0, pixel};
  endfunction

  // CLOCK GENERATORS
  initial begin
    wait (clocks_on);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(evt_period * 0.37);
    forever #(evt_period / 2.0) evt_clk = ~evt_clk;
  end

  initial begin
    wait (clocks_on);
    #(watchdog_ns);
    fail("watchdog expired");
  end

  // RESET BOOKKEEPING
  logic        ready_low_expected = 1'b1;  // tables not loaded or core in reset
  logic        core_reset_seen = 1'b0;     // rst_n low since the last clk sample
  logic        axil_reset_seen = 1'b0;     // rst_n low since the last AXI4-Lite sample
  real         core_reset_time = 0.0;

  // EVENT SOURCE
  typedef struct {
    int          kind;
    int          count;
    logic [63:0] word;
    int          pattern;
    int          table_a;
    int          table_b;
    int          param;
    logic [31:0] seed;
  } segment_t;

  segment_t    segments[$];
  segment_t    segment;
  logic        segment_active = 1'b0;
  int          segment_done;
  logic [31:0] segment_rng;
  int          segment_index_a;
  int          segment_index_b;
  logic        tail_end_pending = 1'b0;
  logic [63:0] event_tables [0:7][0:255];
  int          table_length [0:7];

  logic        have_word = 1'b0;
  longint      accepted = 0;
  longint      accepted_base = 0;            // counts of WAIT_ACCEPTED and evt_rst_n start here
  longint      accepted_at_evt_reset = -1;
  real         last_accept_time = 0.0;
  int          markers = 0;
  real         marker_time [0:MAX_FRAMES-1];
  longint      marker_word [0:MAX_FRAMES-1];   // words accepted before the marker
  logic        depositing = 1'b0;
  longint      stall_cycles = 0;
  int          stall_run = 0;
  int          stall_reports = 0;
  longint      stalls_any = 0;
  real         slot_time [0:15];
  longint      slot_count [0:15];
  real         evt_edge_time;
  logic        evt_valid_edge;
  logic [63:0] evt_data_edge;
  logic        evt_ready_seen = 1'b0;
  event        evt_tick;

  function automatic logic [63:0] generated_word();
    int index;
    int which;
    case (segment.pattern)
      0: begin
        which = (segment_done % 2 == 0) ? segment.table_a : segment.table_b;
        index = (segment_done / 2) % table_length[which];
      end
      1: begin
        which = ((segment_done / segment.param) % 2 == 0) ? segment.table_a : segment.table_b;
        index = ((segment_done / (2 * segment.param)) * segment.param + segment_done % segment.param)
                % table_length[which];
      end
      2: begin
        segment_rng = xorshift(segment_rng);
        if ((segment_rng >> 4) % 100 < segment.param) begin
          which = segment.table_a;
          index = segment_index_a % table_length[which];
          segment_index_a++;
        end else begin
          which = segment.table_b;
          index = segment_index_b % table_length[which];
          segment_index_b++;
        end
      end
      default: begin
        segment_rng = xorshift(segment_rng);
        which = segment.table_a;
        index = (segment_rng >> 8) % table_length[which];
      end
    endcase
    return event_tables[which][index];
  endfunction

  function automatic logic next_event(output logic [63:0] word);
    while (1) begin
      if (!segment_active) begin
        if (segments.size() == 0) return 1'b0;
        segment = segments.pop_front();
        segment_active = 1'b1;
        segment_done = 0;
        segment_rng = segment.seed;
        segment_index_a = 0;
        segment_index_b = 0;
      end
      case (segment.kind)
        SEG_SLOT: begin
          slot_time[segment.param] = last_accept_time;
          slot_count[segment.param] = accepted;
          segment_active = 1'b0;
        end
        SEG_TAIL: begin
          if (tail_end_pending) begin
            tail_end_pending = 1'b0;
            segment_active = 1'b0;
          end else begin
            word = segment.word;
            return 1'b1;
          end
        end
        default: begin
          if (segment_done < segment.count) begin
            word = (segment.kind == SEG_WORD) ? segment.word : generated_word();
            segment_done++;
            return 1'b1;
          end
          segment_active = 1'b0;
        end
      endcase
    end
    return 1'b0;
  endfunction

  function automatic logic events_drained();
    return segments.size() == 0 && !segment_active && !have_word;
  endfunction

  task automatic flush_events();
    segments.delete();
    segment_active = 1'b0;
    have_word = 1'b0;
    tail_end_pending = 1'b0;
    evt_tvalid = 1'b0;
    depositing = 1'b0;
  endtask

  // Inputs change shortly after each edge and outputs are sampled in mid-cycle, so
  // nothing depends on the order of processes at a clock edge.
  always begin
    logic [63:0] word;
    @(posedge evt_clk);
    // The event FIFO is in reset with rst_n, so no edge after the assertion takes a word
    if (!rst_n && $realtime > core_reset_time && evt_tvalid === 1'b1 && evt_tready !== 1'b0)
      fail("a word was taken at an evt_clk edge while rst_n was asserted");
    evt_edge_time = $realtime;
    evt_valid_edge = evt_tvalid;
    evt_data_edge = evt_tdata;
    #(evt_period * 0.1);

    if (evt_valid_edge && evt_ready_seen) begin
      if (stall_run >= 8 && stall_reports < 20) begin
        $display("[%0.1f ns] event input stalled for %0d evt_clk cycles while depositing, before event %0d",
                 evt_edge_time, stall_run, accepted);
        stall_reports++;
      end
      stall_run = 0;
      accepted++;
      last_accept_time = evt_edge_time;
      have_word = 1'b0;
      if (evt_data_edge[63]) begin
        $display("[%0.1f ns] marker %0d accepted, %0d stall cycles while depositing so far",
                 evt_edge_time, markers, stall_cycles);
        if (markers < MAX_FRAMES) begin
          marker_time[markers] = evt_edge_time;
          marker_word[markers] = accepted - 1;
        end
        markers++;
        depositing = 1'b0;
      end else begin
        depositing = 1'b1;
      end
    end else if (evt_valid_edge) begin
      stalls_any++;
      if (depositing) begin
        stall_cycles++;
        stall_run++;
      end
    end

    if (!evt_rst_n) begin
      evt_tvalid = 1'b0;
      have_word = 1'b0;
    end else if (!have_word) begin
      if (next_event(word)) begin
        evt_tdata = word;
        evt_tvalid = 1'b1;
        have_word = 1'b1;
      end else begin
        evt_tvalid = 1'b0;
      end
    end
    -> evt_tick;

    #(evt_period * 0.4);
    evt_ready_seen = (evt_tready === 1'b1);
    if (!evt_rst_n && evt_tready !== 1'b0) fail("evt_tready not low while evt_rst_n is asserted");
    if (ready_low_expected && evt_tready !== 1'b0)
      fail("evt_tready high while the core is in reset or the tables are not loaded");
  end

  // IMAGE SINK
  int          sink_mode = 0;
  int          sink_period = 3;
  int          sink_phase = 0;
  logic [31:0] pixels [0:PIXELS-1];
  int          pixel_index = 0;
  int          image_index = 0;
  logic        first_pixel_seen [0:MAX_FRAMES-1];
  real         first_pixel_time [0:MAX_FRAMES-1];
  real         last_pixel_time [0:MAX_FRAMES-1];
  logic        sink_held [0:MAX_FRAMES-1];    // img_tready low under img_tvalid during the image
  logic [31:0] matched_drops[$];            // DROP_COUNT of every matching candidate
  logic        img_valid_seen = 1'b0;
  logic [31:0] img_data_seen;
  logic        img_last_seen;
  logic        img_ready_edge;
  real         clk_edge_time;
  longint      clk_cycles = 0;

  function automatic logic [63:0] row_hash(input int row);
    logic [63:0] h = 64'd64;
    for (int x = 0; x < 64; x++) h = hash_step(h, pixels[row * 64 + x]);
    return h;
  endfunction

  task automatic finish_image();
    int base;
    logic [63:0] h;
    int count;
    longint held;
    longint deposited;
    longint most;
    if (image_index >= image_total) fail($sformatf("image %0d arrived but no more images are expected", image_index));
    base = image_start[image_index];
    case (expected[base][63:56])
      IMAGE_ROWS, IMAGE_OPTIONAL: begin
        for (int row = 0; row < 64; row++) begin
          h = row_hash(row);
          if (h !== expected[base + 1 + row]) begin
            $display("image %0d row %0d seen (x = 0..63):", image_index, row);
            for (int x = 0; x < 64; x += 8)
              $display("  %08h %08h %08h %08h %08h %08h %08h %08h",
                       pixels[row*64+x], pixels[row*64+x+1], pixels[row*64+x+2], pixels[row*64+x+3],
                       pixels[row*64+x+4], pixels[row*64+x+5], pixels[row*64+x+6], pixels[row*64+x+7]);
            fail($sformatf("image %0d differs from the model in row %0d (row hash %016h, expected %016h)",
                           image_index, row, h, expected[base + 1 + row]));
          end
        end
        $display("[%0.1f ns] image %0d matches the model", $realtime, image_index);
      end
      IMAGE_CANDIDATES, IMAGE_FIFO_FULL: begin
        // Events accepted before evt_rst_n but still in the 16-entry FIFO are lost, so
        // between this many less 16 and all of them are deposited. A FIFO that a pass
        // held full loses exactly 16.
        count = int'(expected[base][55:32]);
        held = accepted_at_evt_reset;
        most = (expected[base][63:56] == IMAGE_FIFO_FULL) ? held - 16 : held;
        h = 64'd4096;
        for (int i = 0; i < PIXELS; i++) h = hash_step(h, pixels[i]);
        matched_drops.delete();
        for (int i = 0; i < count; i++) begin
          deposited = longint'(expected[base][31:0]) + i;
          if (h === expected[base + 2 + 2 * i] && deposited <= most && deposited >= held - 16) begin
            matched_drops.push_back(expected[base + 3 + 2 * i][31:0]);
            $display("[%0.1f ns] image %0d matches the model with %0d of the %0d events before evt_rst_n deposited",
                     $realtime, image_index, deposited, held);
          end
        end
        if (matched_drops.size() == 0)
          fail($sformatf("image %0d (hash %016h) matches no allowed prefix of the %0d events accepted before evt_rst_n",
                         image_index, h, held));
      end
      default: fail($sformatf("expected image %0d has a bad header", image_index));
    endcase
    image_index++;
  endtask

  task automatic take_pixel(input logic [31:0] data, input logic last, input real when);
    if (image_index >= MAX_FRAMES) fail("too many images");
    if (pixel_index == 0) begin
      first_pixel_seen[image_index] = 1'b1;
      first_pixel_time[image_index] = when;
    end
    if (last !== (pixel_index == PIXELS - 1))
      fail($sformatf("img_tlast is %0b on pixel %0d of image %0d", last, pixel_index, image_index));
    pixels[pixel_index] = data;
    pixel_index++;
    if (pixel_index == PIXELS) begin
      last_pixel_time[image_index] = when;
      pixel_index = 0;
      finish_image();
    end
  endtask

  always begin
    logic        valid_before;
    logic [31:0] data_before;
    logic        last_before;
    logic        transfer;
    @(posedge clk);
    clk_edge_time = $realtime;
    img_ready_edge = img_tready;
    #(clk_period * 0.1);
    clk_cycles++;

    transfer = img_valid_seen && img_ready_edge && rst_n && !core_reset_seen;
    if (img_valid_seen && !img_ready_edge && image_index < MAX_FRAMES) sink_held[image_index] = 1'b1;
    if (transfer) take_pixel(img_data_seen, img_last_seen, clk_edge_time);

    case (sink_mode)
      1: begin
        sink_phase = (sink_phase + 1) % sink_period;
        img_tready = (sink_phase == 0);
      end
      2: img_tready = random_below(2) == 0;
      3: img_tready = !(img_tvalid === 1'b1 && img_tlast === 1'b1);
      default: img_tready = 1'b1;
    endcase

    #(clk_period * 0.4);
    valid_before = img_valid_seen;
    data_before = img_data_seen;
    last_before = img_last_seen;
    img_valid_seen = (img_tvalid === 1'b1);
    img_data_seen = img_tdata;
    img_last_seen = img_tlast;

    if (!rst_n || core_reset_seen) begin
      if (!rst_n && $realtime - core_reset_time > 0.5) begin
        if (img_tvalid !== 1'b0) fail("img_tvalid not low while rst_n is asserted");
        if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)
          fail("an AXI4-Lite ready is high while rst_n is asserted");
        if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)
          fail("an AXI4-Lite response is valid while rst_n is asserted");
      end
      img_valid_seen = 1'b0;
      core_reset_seen = !rst_n;
    end else if (valid_before && !transfer) begin
      if (!img_valid_seen) fail("img_tvalid fell before img_tready");
      if (img_data_seen !== data_before || img_last_seen !== last_before)
        fail("img_tdata or img_tlast changed while img_tvalid waited for img_tready");
    end
  end

  // AXI4-LITE MASTER
  logic        axil_random = 1'b0;
  logic        axil_abortable = 1'b0;   // a request in flight is cut by rst_n on purpose
  event        axil_tick;
  logic        aw_edge, w_edge, b_edge, ar_edge, r_edge;
  logic        awready_seen = 1'b0;
  logic        wready_seen = 1'b0;
  logic        bvalid_seen = 1'b0;
  logic        arready_seen = 1'b0;
  logic        rvalid_seen = 1'b0;
  logic [1:0]  bresp_seen;
  logic [1:0]  rresp_seen;
  logic [31:0] rdata_seen;
  logic        aw_done, w_done, b_done, ar_done, r_done;
  logic [1:0]  bresp_taken;
  logic [1:0]  rresp_taken;
  logic [31:0] rdata_taken;
  longint      aw_count = 0;
  longint      w_count = 0;
  longint      b_count = 0;
  longint      ar_count = 0;
  longint      r_count = 0;

  always begin
    logic        bvalid_before;
    logic [1:0]  bresp_before;
    logic        rvalid_before;
    logic [31:0] rdata_before;
    logic [1:0]  rresp_before;
    @(posedge axil_aclk);
    aw_edge = axil_awvalid;
    w_edge = axil_wvalid;
    b_edge = axil_bready;
    ar_edge = axil_arvalid;
    r_edge = axil_rready;
    #(clk_period * 0.1);

    aw_done = aw_edge && awready_seen;
    w_done = w_edge && wready_seen;
    b_done = b_edge && bvalid_seen;
    ar_done = ar_edge && arready_seen;
    r_done = r_edge && rvalid_seen;
    bresp_taken = bresp_seen;
    rresp_taken = rresp_seen;
    rdata_taken = rdata_seen;
    aw_count += aw_done;
    w_count += w_done;
    b_count += b_done;
    ar_count += ar_done;
    r_count += r_done;
    -> axil_tick;

    #(clk_period * 0.4);
    bvalid_before = bvalid_seen;
    bresp_before = bresp_seen;
    rvalid_before = rvalid_seen;
    rdata_before = rdata_seen;
    rresp_before = rresp_seen;
    awready_seen = (axil_awready === 1'b1);
    wready_seen = (axil_wready === 1'b1);
    bvalid_seen = (axil_bvalid === 1'b1);
    arready_seen = (axil_arready === 1'b1);
    rvalid_seen = (axil_rvalid === 1'b1);
    bresp_seen = axil_bresp;
    rresp_seen = axil_rresp;
    rdata_seen = axil_rdata;

    if (!rst_n || axil_reset_seen) begin
      axil_reset_seen = !rst_n;
      bvalid_seen = 1'b0;
      rvalid_seen = 1'b0;
    end else begin
      if (bvalid_before && !b_done && (!bvalid_seen || bresp_seen !== bresp_before))
        fail("axil_bvalid fell or axil_bresp changed before axil_bready");
      if (rvalid_before && !r_done && (!rvalid_seen || rdata_seen !== rdata_before || rresp_seen !== rresp_before))
        fail("axil_rvalid fell or axil_rdata/axil_rresp changed before axil_rready");
      if (bvalid_seen && b_count >= ((aw_count < w_count) ? aw_count : w_count))
        fail("axil_bvalid without an outstanding write");
      if (rvalid_seen && r_count >= ar_count)
        fail("axil_rvalid without an outstanding read");
    end
  end

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input logic plain, output logic [1:0] resp);
    int aw_delay = 0;
    int w_delay = 0;
    int b_delay = 0;
    int guard = 0;
    logic aw_sent = 1'b0;
    logic w_sent = 1'b0;
    if (axil_random && !plain) begin
      aw_delay = random_below(3);
      w_delay = random_below(3);
      b_delay = random_below(3);
    end
    if (addr == ADDR_CTRL && data[0]) ready_low_expected = 1'b0;

    @(axil_tick);
    while (!(aw_sent && w_sent)) begin
      if (!aw_sent && aw_delay == 0) begin
        axil_awaddr = addr;
        axil_awvalid = 1'b1;
      end
      if (!w_sent && w_delay == 0) begin
        axil_wdata = data;
        axil_wstrb = strb;
        axil_wvalid = 1'b1;
      end
      if (aw_delay > 0) aw_delay--;
      if (w_delay > 0) w_delay--;
      @(axil_tick);
      if (aw_done) begin
        aw_sent = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (w_done) begin
        w_sent = 1'b1;
        axil_wvalid = 1'b0;
      end
      if (++guard > 2000) fail($sformatf("AXI4-Lite write to %04h not accepted", addr));
    end

    while (1) begin
      axil_bready = (b_delay == 0);
      if (b_delay > 0) b_delay--;
      @(axil_tick);
      if (b_done) break;
      if (++guard > 4000) fail($sformatf("AXI4-Lite write to %04h got no response", addr));
    end
    axil_bready = 1'b0;
    resp = bresp_taken;
  endtask

  task automatic axil_read(input logic [15:0] addr, input logic plain, output logic [31:0] data,
                           output logic [1:0] resp);
    int ar_delay = 0;
    int r_delay = 0;
    int guard = 0;
    if (axil_random && !plain) begin
      ar_delay = random_below(3);
      r_delay = random_below(3);
    end

    @(axil_tick);
    while (1) begin
      if (ar_delay == 0) begin
        axil_araddr = addr;
        axil_arvalid = 1'b1;
      end else begin
        ar_delay--;
      end
      @(axil_tick);
      if (ar_done) break;
      if (++guard > 2000) fail($sformatf("AXI4-Lite read of %04h not accepted", addr));
    end
    axil_arvalid = 1'b0;

    while (1) begin
      axil_rready = (r_delay == 0);
      if (r_delay > 0) r_delay--;
      @(axil_tick);
      if (r_done) break;
      if (++guard > 4000) fail($sformatf("AXI4-Lite read of %04h got no response", addr));
    end
    axil_rready = 1'b0;
    data = rdata_taken;
    resp = rresp_taken;
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input logic [1:0] want);
    logic [1:0] resp;
    axil_write(addr, data, strb, 1'b0, resp);
    if (resp !== want)
      fail($sformatf("write %08h to %04h (wstrb %04b): bresp %0d, expected %0d", data, addr, strb, resp, want));
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] mask,
                            input logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axil_read(addr, 1'b0, data, resp);
    if (resp !== want_resp)
      fail($sformatf("read of %04h: rresp %0d, expected %0d", addr, resp, want_resp));
    if ((data & mask) !== (want & mask))
      fail($sformatf("read of %04h: %08h, expected %08h under mask %08h", addr, data, want, mask));
  endtask

  // RESETS
  task automatic assert_core_reset(input int next_image);
    if (!axil_abortable && (axil_awvalid || axil_wvalid || axil_arvalid))
      fail("bench error: rst_n during an AXI4-Lite request");
    rst_n = 1'b0;
    core_reset_time = $realtime;
    core_reset_seen = 1'b1;
    axil_reset_seen = 1'b1;
    ready_low_expected = 1'b1;
    pixel_index = 0;
    image_index = next_image;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  task automatic assert_evt_reset();
    evt_rst_n = 1'b0;
    accepted_at_evt_reset = accepted - accepted_base;
    flush_events();
  endtask

  task automatic random_resets(input int window_cycles, input int next_image);
    real wait_ns;
    real assert_gap;
    real core_length;
    real evt_length;
    real core_release;
    real evt_release;
    logic core_first;
    wait_ns = real'(random_below(window_cycles)) * clk_period + real'(random_below(1000)) * clk_period / 1000.0;
    assert_gap = real'(random_below(300000)) / 1000.0;
    core_length = 400.0 + real'(random_below(200000)) / 1000.0;
    evt_length = 400.0 + real'(random_below(200000)) / 1000.0;
    core_first = random_below(2) == 0;
    #(wait_ns);
    $display("[%0.1f ns] both resets from a random point: %0d events accepted, %0d images, pixel %0d, %s first, gap %0.3f ns, lengths %0.3f/%0.3f ns",
             $realtime, accepted, image_index, pixel_index, core_first ? "rst_n" : "evt_rst_n",
             assert_gap, core_length, evt_length);

    // Release times are measured from the first assertion.
    if (core_first) begin
      core_release = core_length;
      evt_release = assert_gap + evt_length;
      assert_core_reset(next_image);
      #(assert_gap);
      assert_evt_reset();
    end else begin
      evt_release = evt_length;
      core_release = assert_gap + core_length;
      assert_evt_reset();
      #(assert_gap);
      assert_core_reset(next_image);
    end
    if (core_release < evt_release) begin
      #(core_release - assert_gap);
      rst_n = 1'b1;
      #(evt_release - core_release);
      evt_rst_n = 1'b1;
    end else begin
      #(evt_release - assert_gap);
      evt_rst_n = 1'b1;
      #(core_release - evt_release);
      rst_n = 1'b1;
    end
  endtask

  // CONFIGURATION FILES
  task automatic apply_config(input logic tables_only);
    if (!tables_only) begin
      for (int i = 0; i < 1024 && config_regs[i][47:32] !== 16'hFFFF; i++)
        write_check(config_regs[i][47:32], config_regs[i][31:0], 4'hF, OKAY);
    end
    for (int i = 0; i < 1024 && config_tables[i][47:32] !== 16'hFFFF; i++)
      write_check(config_tables[i][47:32], config_tables[i][31:0], 4'hF, OKAY);
  endtask

  // BIST RUNS AND OPTIONAL IMAGES
  longint      bist_length = -1;
  int          optional_taken = 0;
  int          optional_missing = 0;

  // FIGURES
  // The cast to an integer already rounds to the nearest value, so nothing is added before it.
  function automatic longint cycles_between(input real from, input real to);
    return longint'((to - from) / clk_period);
  endfunction

  // COMMANDS
  task automatic run_command(input logic [95:0] command, input int pc);
    logic [7:0]  op;
    logic [23:0] arg;
    logic [63:0] data;
    op = command[95:88];
    arg = command[87:64];
    data = command[63:0];
    case (op)
      OP_WRITE: begin
        // arg[23]: the write goes on in the background while the next commands run
        if (arg[23]) fork write_check(arg[15:0], data[31:0], arg[19:16], arg[21:20]); join_none
        else write_check(arg[15:0], data[31:0], arg[19:16], arg[21:20]);
      end
      OP_READ: read_check(arg[15:0], data[31:0], data[63:32], arg[21:20]);
      OP_WRITE_READ: begin
        logic [1:0] wresp;
        logic [1:0] rresp;
        logic [31:0] rdata;
        fork
          axil_write(arg[15:0], data[31:0], 4'hF, 1'b1, wresp);
          axil_read(arg[15:0], 1'b1, rdata, rresp);
        join
        if (wresp !== OKAY || rresp !== OKAY)
          fail($sformatf("write and read of %04h together: bresp %0d rresp %0d", arg[15:0], wresp, rresp));
        if (rdata !== data[63:32])
          fail($sformatf("write and read of %04h together: read %08h, expected the new value %08h",
                         arg[15:0], rdata, data[63:32]));
      end
      OP_POLL: begin
        logic [31:0] rdata;
        logic [1:0] rresp;
        real start = $realtime;
        while (1) begin
          axil_read(arg[15:0], 1'b1, rdata, rresp);
          if (rresp === OKAY && (rdata & data[63:32]) === (data[31:0] & data[63:32])) break;
          if ($realtime - start > WAIT_LIMIT * clk_period)
            fail($sformatf("polling %04h for %08h under mask %08h, last read %08h",
                           arg[15:0], data[31:0], data[63:32], rdata));
        end
      end
      OP_CONFIG: apply_config(arg[0]);
      OP_AXIL_MODE: axil_random = arg[0];
      OP_EVENTS, OP_GENERATE, OP_TAIL, OP_SLOT: begin
        segment_t s;
        s.kind = (op == OP_EVENTS) ? SEG_WORD : (op == OP_GENERATE) ? SEG_GENERATE :
                 (op == OP_TAIL) ? SEG_TAIL : SEG_SLOT;
        s.count = (op == OP_GENERATE) ? int'(arg[19:0]) : int'(arg);
        s.word = data;
        s.pattern = int'(arg[23:20]);
        s.seed = data[31:0];
        s.table_a = int'(data[34:32]);
        s.table_b = int'(data[42:40]);
        s.param = (op == OP_SLOT) ? int'(arg[3:0]) : int'(data[55:48]);
        segments.push_back(s);
      end
      OP_TABLE: begin
        event_tables[arg[18:16]][arg[7:0]] = data;
        if (arg[7:0] == 0) table_length[arg[18:16]] = 1;
        else if (int'(arg[7:0]) + 1 > table_length[arg[18:16]]) table_length[arg[18:16]] = int'(arg[7:0]) + 1;
      end
      OP_TAIL_END: tail_end_pending = 1'b1;
      OP_WAIT_DRAIN: begin
        int guard = 0;
        while (!events_drained()) begin
          @(evt_tick);
          if (++guard > 4 * WAIT_LIMIT) fail("timed out waiting for the event source to drain");
        end
      end
      OP_WAIT_CYCLES: repeat (int'(arg)) @(posedge clk);
      OP_WAIT_IMAGE: begin
        int guard = 0;
        while (image_index <= int'(arg)) begin
          @(posedge clk);
          if (++guard > WAIT_LIMIT) fail($sformatf("timed out waiting for image %0d", arg));
        end
      end
      OP_WAIT_PIXEL: begin
        int guard = 0;
        while (!first_pixel_seen[arg[5:0]]) begin
          @(posedge clk);
          if (++guard > WAIT_LIMIT) fail($sformatf("timed out waiting for the first pixel of image %0d", arg));
        end
      end
      OP_WAIT_ACCEPTED: begin
        int guard = 0;
        while (accepted - accepted_base < longint'(data)) begin
          @(evt_tick);
          if (++guard > WAIT_LIMIT) fail($sformatf("timed out waiting for %0d accepted events", data));
        end
      end
      OP_WAIT_NS: #(real'(arg));
      OP_WAIT_PS: #(real'(arg) / 1000.0);
      OP_MARK_ACCEPTED: accepted_base = accepted;
      OP_ALIGN: begin
        // Every clock has a whole number of periods in 100 ns, so their phases are fixed from here.
        @(posedge clk);
        while (longint'($realtime / clk_period) % longint'(arg) != 0) @(posedge clk);
      end
      OP_SINK: begin
        sink_mode = int'(arg[7:0]);
        sink_period = (arg[15:8] == 0) ? 3 : int'(arg[15:8]);
      end
      OP_RESET: begin
        $display("[%0.1f ns] reset asserted (%s%s) after %0d accepted events", $realtime,
                 arg[0] ? "rst_n " : "", arg[1] ? "evt_rst_n" : "", accepted);
        if (arg[0]) assert_core_reset(int'(data[15:0]));
        if (arg[1]) assert_evt_reset();
      end
      OP_RELEASE: begin
        if (arg[1]) evt_rst_n = 1'b1;
        if (arg[0]) rst_n = 1'b1;
        $display("[%0.1f ns] reset released", $realtime);
      end
      OP_RESET_RANDOM: random_resets(int'(arg), int'(data[15:0]));
      OP_RESET_IN_WRITE: begin
        // The master shares rst_n, so it drops the request, and the write must end
        // without a response. bready stays low, so a response already given is cut too.
        @(axil_tick);
        axil_awaddr = arg[15:0];
        axil_awvalid = 1'b1;
        axil_wdata = data[31:0];
        axil_wstrb = 4'hF;
        axil_wvalid = 1'b1;
        repeat (int'(arg[23:16])) begin
          @(axil_tick);
          if (aw_done) axil_awvalid = 1'b0;
          if (w_done) axil_wvalid = 1'b0;
        end
        #(clk_period * 0.2);
        $display("[%0.1f ns] rst_n asserted during a write to %04h (awvalid %0b, wvalid %0b, bvalid %0b)",
                 $realtime, arg[15:0], axil_awvalid, axil_wvalid, axil_bvalid);
        axil_abortable = 1'b1;
        assert_core_reset(int'(data[47:32]));
        axil_abortable = 1'b0;
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
      end
      OP_CHECK_STALL: begin
        if (arg[0] && stalls_any == 0) fail("the event input never stalled, so back-pressure was not exercised");
        $display("[%0.1f ns] %0d evt_clk cycles of back-pressure", $realtime, stalls_any);
        stalls_any = 0;
      end
      OP_CHECK_DROPS: begin
        logic [31:0] rdata;
        logic [1:0] rresp;
        if (matched_drops.size() == 0) fail("bench error: no candidate image has been matched");
        axil_read(ADDR_DROP, 1'b0, rdata, rresp);
        if (rresp !== OKAY || !(rdata inside {matched_drops}))
          fail($sformatf("DROP_COUNT reads %0d (rresp %0d), which fits no matching candidate", rdata, rresp));
      end
      OP_CHECK_OVERLAP: begin
        int frame = int'(arg[5:0]);
        longint gap = cycles_between(last_pixel_time[frame - 1], first_pixel_time[frame]);
        if (marker_time[frame] >= last_pixel_time[frame - 1])
          fail("bench error: the marker came after the readout, so nothing could overlap it");
        $display("[%0.1f ns] image %0d: first pixel %0d cycles after the last pixel of image %0d",
                 $realtime, arg, gap, arg - 1);
        if (gap >= longint'(BP_CYCLES) + longint'(CONV_CYCLES))
          fail($sformatf("convolution of frame %0d did not overlap the readout of image %0d (%0d cycles)",
                         arg, arg - 1, gap));
      end
      OP_CHECK_QUEUED: begin
        // This frame's marker directly followed the previous one and waited at dispatch
        // through its pass, so each stage from one ctl_bp_start to the next has a fixed
        // length and the two images start a fixed number of cycles apart.
        int frame = int'(arg[5:0]);
        longint gap = cycles_between(first_pixel_time[frame - 1], first_pixel_time[frame]);
        if (marker_word[frame] != marker_word[frame - 1] + 1 || marker_time[frame] >= first_pixel_time[frame - 1])
          fail($sformatf("bench error: marker %0d did not directly follow marker %0d during its pass", frame, frame - 1));
        if (sink_held[frame - 1])
          fail($sformatf("bench error: the sink held off image %0d, whose readout may then delay the next pass", frame - 1));
        $display("[%0.1f ns] image %0d: first pixel %0d cycles after that of image %0d", $realtime, frame, gap, frame - 1);
        if (gap != longint'(QUEUED_PASS_CYCLES))
          fail($sformatf("image %0d started %0d cycles after image %0d, not %0d: its marker was taken after a quiet link other than %0d cycles, or a pass stage changed length",
                         frame, gap, frame - 1, QUEUED_PASS_CYCLES, QUIET_CYCLES));
      end
      OP_READY_LOW: ready_low_expected = arg[0];
      OP_BP_WINDOW: begin
        // The bench held the last pixel of the previous image until this frame's
        // convolution had finished, so its backprojection starts at that img_tlast
        // transfer. The readout starts once the last pixel of the pass is in the
        // buffer, so the first pixel of this image ends the window.
        int frame = int'(arg[5:0]);
        longint span = cycles_between(last_pixel_time[frame - 1], first_pixel_time[frame]);
        if (span < longint'(BP_CYCLES) || span > longint'(BP_CYCLES) + 100)
          fail($sformatf("image %0d came %0d cycles after the readout was released, not one backprojection",
                         arg, span));
        $display("FIGURE bp_start_ns %0d", longint'(last_pixel_time[frame - 1]));
        $display("FIGURE bp_end_ns %0d", longint'(first_pixel_time[frame]));
      end
      OP_OPTIONAL: begin
        // A marker in the event pipeline at a BIST start runs its pass before the march, and
        // one still in the FIFO is discarded, so the image of such a marker may be missing.
        int frame = int'(arg[5:0]);
        if (arg[8]) begin
          if (optional_taken == 0 || optional_missing == 0)
            fail($sformatf("bench error: %0d markers ran their pass and %0d were discarded, so no BIST start fell between the FIFO and the pipeline",
                           optional_taken, optional_missing));
          optional_taken = 0;
          optional_missing = 0;
        end else begin
          if (expected[image_start[frame]][63:56] != IMAGE_OPTIONAL)
            fail($sformatf("bench error: image %0d is not optional", frame));
          if (image_index < frame)
            fail($sformatf("bench error: image %0d resolved before image %0d", frame, image_index));
          if (image_index == frame && pixel_index != 0)
            fail($sformatf("image %0d was still being read out when the BIST run had finished", frame));
          if (image_index == frame) begin
            $display("[%0.1f ns] image %0d not produced: its marker was discarded at the BIST start", $realtime, frame);
            image_index++;
            optional_missing++;
          end else begin
            optional_taken++;
          end
        end
      end
      OP_BIST_TIMED: begin
        // A run on an idle chip has a fixed drain, two guard cycles on each side of the march
        // and a fixed wait for the fail flags, so every such run takes as long as the first.
        // The case places the first poll (arg[15:0] axil_aclk cycles after the start) in the
        // first cycles of bist_done, where a longer run is seen.
        logic [1:0]  resp;
        logic [31:0] rdata;
        real         start;
        longint      length;
        int          polls = 0;
        axil_write(ADDR_CTRL, 32'h0000_0002, 4'hF, 1'b1, resp);
        if (resp !== OKAY) fail($sformatf("BIST start: bresp %0d", resp));
        start = $realtime;
        repeat (int'(arg[15:0])) @(axil_tick);
        do begin
          axil_read(ADDR_STATUS, 1'b1, rdata, resp);
          polls++;
          if (polls > 20000) fail("BIST run on an idle chip did not finish");
        end while (resp !== OKAY || rdata[4] !== 1'b1);
        length = cycles_between(start, $realtime);
        $display("[%0.1f ns] BIST run on an idle chip: bist_done read %0d cycles after the start (%0d polls)",
                 $realtime, length, polls);
        if (rdata[3] !== 1'b0) fail("bist_busy still set with bist_done");
        if (!arg[16] && polls != 1)
          fail("bench error: the first poll of the first timed BIST run came before bist_done, so the case's first poll needs a new value");
        if (length < longint'(BIST_CYCLES))
          fail($sformatf("BIST run finished after %0d cycles, fewer than its %0d", length, BIST_CYCLES));
        if (arg[16] && length != bist_length)
          fail($sformatf("BIST run took %0d cycles to bist_done, the first run on an idle chip %0d", length, bist_length));
        bist_length = length;
      end
      OP_FRAME_CYCLES: begin
        longint worst = 0;
        for (int f = 0; f < 24; f++) begin
          if (arg[f]) begin
            longint cycles = cycles_between(marker_time[f], first_pixel_time[f]);
            $display("frame %0d: %0d cycles from marker to first pixel", f, cycles);
            if (cycles > worst) worst = cycles;
          end
        end
        $display("FIGURE frame_cycles %0d", worst);
      end
      OP_STALL_FIGURE: $display("FIGURE event_stall_cycles %0d", stall_cycles);
      OP_RATE_FIGURE: begin
        real span_cycles = (slot_time[data[11:8]] - slot_time[data[3:0]]) / clk_period;
        real rate = 100.0 * real'(slot_count[data[11:8]] - slot_count[data[3:0]]) / span_cycles;
        string name = (arg == 0) ? "deposit_rate_pct" : (arg == 1) ? "deposit_rate_grouped_pct" :
                      "deposit_rate_random_pct";
        $display("%0d events in %0.1f cycles", slot_count[data[11:8]] - slot_count[data[3:0]], span_cycles);
        $display("FIGURE %s %0.2f", name, rate);
      end
      OP_END: begin
        if (!events_drained()) fail("events are still waiting at the end of the run");
        if (image_index != image_total || pixel_index != 0)
          fail($sformatf("%0d of %0d images received at the end of the run", image_index, image_total));
        $display("%0d events accepted, %0d images checked", accepted, image_index);
        $display("BENCH PASS");
        $finish;
        wait (1'b0);
      end
      default: fail($sformatf("commands.hex: unknown command %02h at entry %0d", op, pc));
    endcase
  endtask

  // COMMAND INTERPRETER
  initial begin
    int          position;
    string       case_dir;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 10.0;
    rng_state = 32'h9E3779B9 ^ seed;
    if (rng_state == 0) rng_state = 1;
    case_dir = {"tests/cases/", test_name, "/"};

    foreach (commands[i]) commands[i] = '1;
    foreach (expected[i]) expected[i] = '1;
    foreach (config_regs[i]) config_regs[i] = '1;
    foreach (config_tables[i]) config_tables[i] = '1;
    foreach (first_pixel_seen[i]) first_pixel_seen[i] = 1'b0;
    foreach (sink_held[i]) sink_held[i] = 1'b0;
    foreach (table_length[i]) table_length[i] = 1;
    $readmemh({case_dir, "commands.hex"}, commands);
    $readmemh({case_dir, "images.hex"}, expected);
    $readmemh("tests/cases/common/registers.hex", config_regs);
    $readmemh("tests/cases/common/tables.hex", config_tables);

    // expected image index
    image_total = 0;
    position = 0;
    while (expected[position][63:56] != IMAGE_END) begin
      if (image_total >= MAX_FRAMES || position > 16000) fail("images.hex is malformed or has no end mark");
      image_start[image_total] = position;
      image_total++;
      case (expected[position][63:56])
        IMAGE_ROWS, IMAGE_OPTIONAL: position += 65;
        IMAGE_CANDIDATES, IMAGE_FIFO_FULL: position += 2 + 2 * int'(expected[position][55:32]);
        default: fail($sformatf("images.hex: bad header at entry %0d", position));
      endcase
    end

    // run settings come first
    if (commands[0][95:88] != OP_SETUP) fail({case_dir, "commands.hex is missing or does not start with its settings"});
    watchdog_ns = real'(commands[0][87:64]) * 1000.0;
    if (commands[0][32]) evt_period = clk_period * real'(commands[0][31:0]) / 1000.0;
    else evt_period = real'(commands[0][31:0]) / 1000.0;
    $display("test %s: clk %0.3f ns, evt_clk %0.3f ns, seed %0d, %0d images expected",
             test_name, clk_period, evt_period, seed, image_total);
    clocks_on = 1'b1;

    // power-on reset, both domains, longer than the minimum
    #(1000.3);
    evt_rst_n = 1'b1;
    #(7.1);
    rst_n = 1'b1;

    for (int pc = 1; pc < 16384; pc++) run_command(commands[pc], pc);
    fail("commands.hex has no end command");
  end

endmodule
