// Control and status registers with the core half of the register crossing.
module csr (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // CROSSING
  input  logic              cross_req,
  input  logic [15:2]       cross_addr,
  input  logic              cross_write,
  input  logic [31:0]       cross_wdata,
  output logic              cross_ack,
  output logic              cross_link,
  output logic [31:0]       cross_rdata,
  output logic              cross_error,

  // CONTROL
  output logic              run,
  output logic [2:0]        camera,
  output logic [14:0]       gate,
  output logic [13:0]       exit_y,
  input  logic              ingress_idle,
  input  logic              track_idle,
  input  logic              buffers_full,

  // ENGINE PARAMETERS
  output logic              weight_wr_en,
  output logic [8:0]        weight_wr_addr,
  output logic [255:0]      weight_wr_data,
  output logic [96*16-1:0]  rq_scale,
  output logic [96*5-1:0]   rq_shift,

  // COUNTER EVENTS
  input  logic              cnt_blob_accepted,
  input  logic              cnt_crc_error,
  input  logic              cnt_length_error,
  input  logic              cnt_frame_gap,
  input  logic              cnt_blob_dropped,
  input  logic              cnt_record,
  input  logic              cnt_frame
);

  localparam logic [31:0] BLOCK_ID = 32'h4D54_4331;
  localparam int COUNTERS = 7;
  localparam int CHANNELS = 96;

  // Register offsets within the control page, in words
  localparam logic [5:0] WORD_ID      = 6'h00;
  localparam logic [5:0] WORD_CTRL    = 6'h01;
  localparam logic [5:0] WORD_STATUS  = 6'h02;
  localparam logic [5:0] WORD_GATE    = 6'h03;
  localparam logic [5:0] WORD_EXIT_Y  = 6'h04;
  localparam logic [5:0] WORD_COUNTER = 6'h08;
  localparam logic [5:0] WORD_WADDR   = 6'h08;

  // CROSSING
  logic        req;
  logic        link_q;
  logic [3:0]  link_wait_q;
  logic        ack_q;
  logic        decode_q;
  logic        execute_q;
  logic        start;
  logic [15:2] access_addr_q;
  logic        access_write_q;
  logic [31:0] access_wdata_q;
  logic [31:0] rdata_q;
  logic        error_q;

  // DECODE
  logic        page_control_q;
  logic        page_weight_q;
  logic        page_requant_q;
  logic [5:0]  word_q;
  logic [CHANNELS-1:0] channel_select_q;
  logic [20:0] requant_read;
  logic        stopped;
  logic        idle;
  logic        access_error;
  logic [31:0] read_data;
  logic        write_ok;

  // REGISTERS
  logic        run_q;
  logic [2:0]  camera_q;
  logic [14:0] gate_q;
  logic [13:0] exit_y_q;
  logic [15:0] counter_q [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [31:0] stage_word [8];
  logic [7:0]  stage_load;
  logic [7:0]  stage_clk;
  logic [8:0]  waddr_q;
  logic        commit_q;
  logic [20:0] requant_word [CHANNELS];
  logic [CHANNELS-1:0] requant_load;
  logic [CHANNELS-1:0] requant_clk;

  // REQUEST SYNCHRONIZER
  // It keeps sampling through a core reset, so a request still high from before
  // the reset is seen as high and is never taken for a new one.
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cross_req),
    .q     (req)
  );

  // HANDSHAKE
  // After reset the link stays low for 16 cycles and then until the request is
  // seen low, and only a linked core takes a request. The wait outlasts the
  // fabric half seeing the link low and withdrawing a request that it raised on
  // the old link value, so such a request is never carried out after the reset.
  assign start = link_q & req & ~ack_q & ~decode_q & ~execute_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_q <= 1'b0;
      link_wait_q <= 4'd0;
      ack_q <= 1'b0;
      decode_q <= 1'b0;
      execute_q <= 1'b0;
    end else begin
      if (link_wait_q != 4'hF) begin
        link_wait_q <= link_wait_q + 4'd1;
      end
      link_q <= link_q | ((link_wait_q == 4'hF) & ~req);
      decode_q <= start;
      execute_q <= decode_q;
      if (execute_q) begin
        ack_q <= 1'b1;
      end else if (~req) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Held by the fabric half while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      access_addr_q <= cross_addr;
      access_write_q <= cross_write;
      access_wdata_q <= cross_wdata;
    end
  end

  // Read data and error are held without reset, so they stay stable while the
  // fabric half may still be sampling them through a core reset.
  always_ff @(posedge clk) begin
    if (execute_q) begin
      rdata_q <= read_data;
      error_q <= access_error;
    end
  end

  assign cross_ack = ack_q;
  assign cross_link = link_q;
  assign cross_rdata = rdata_q;
  assign cross_error = error_q;

  // DECODE
  always_ff @(posedge clk) begin
    if (decode_q) begin
      page_control_q <= (access_addr_q[15:8] == 8'h00);
      page_weight_q <= (access_addr_q[15:8] == 8'h01);
      page_requant_q <= (access_addr_q[15:9] == 7'b0000001) & (access_addr_q[8:2] < 7'(CHANNELS));
      word_q <= access_addr_q[7:2];
      for (int c = 0; c < CHANNELS; c++) begin
        channel_select_q[c] <= (access_addr_q[15:2] == 14'(12'h080 + c));
      end
    end
  end

  always_comb begin
    requant_read = 21'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      requant_read = requant_read | (channel_select_q[c] ? requant_word[c] : 21'd0);
    end
  end

  assign idle = ingress_idle & track_idle;
  assign stopped = ~run_q & idle;

  always_comb begin
    read_data = 32'h0000_0000;
    access_error = 1'b1;
    if (page_control_q) begin
      case (word_q)
        WORD_ID: begin
          read_data = BLOCK_ID;
          access_error = access_write_q;
        end
        WORD_CTRL: begin
          read_data = {25'd0, camera_q, 3'd0, run_q};
          access_error = 1'b0;
        end
        WORD_STATUS: begin
          read_data = {30'd0, buffers_full, idle};
          access_error = access_write_q;
        end
        WORD_GATE: begin
          read_data = {17'd0, gate_q};
          access_error = 1'b0;
        end
        WORD_EXIT_Y: begin
          read_data = {18'd0, exit_y_q};
          access_error = 1'b0;
        end
        default: begin
          if ((word_q >= WORD_COUNTER) && (word_q < WORD_COUNTER + 6'(COUNTERS))) begin
            read_data = {16'd0, counter_q[word_q[2:0]]};
            access_error = 1'b0;
          end
        end
      endcase
    end else if (page_weight_q) begin
      if (word_q < 6'd8) begin
        read_data = stage_word[word_q[2:0]];
        access_error = access_write_q & ~stopped;
      end else if (word_q == WORD_WADDR) begin
        read_data = {23'd0, waddr_q};
        access_error = access_write_q & ~stopped;
      end
    end else if (page_requant_q) begin
      read_data = {11'd0, requant_read};
      access_error = access_write_q & ~stopped;
    end
  end

  assign write_ok = execute_q & access_write_q & ~access_error;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      camera_q <= 3'd0;
      gate_q <= 15'd0;
      exit_y_q <= 14'h3FFF;
    end else if (write_ok & page_control_q) begin
      if (word_q == WORD_CTRL) begin
        run_q <= access_wdata_q[0];
        camera_q <= access_wdata_q[6:4];
      end
      if (word_q == WORD_GATE) begin
        gate_q <= access_wdata_q[14:0];
      end
      if (word_q == WORD_EXIT_Y) begin
        exit_y_q <= access_wdata_q[13:0];
      end
    end
  end

  assign run = run_q;
  assign camera = camera_q;
  assign gate = gate_q;
  assign exit_y = exit_y_q;

  // COUNTERS
  // A write clears a counter, and the event of the same cycle still counts.
  assign counter_event = {cnt_frame, cnt_record, cnt_blob_dropped, cnt_frame_gap,
                          cnt_length_error, cnt_crc_error, cnt_blob_accepted};

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = write_ok & page_control_q & (word_q == WORD_COUNTER + 6'(i));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        counter_q[i] <= 16'd0;
      end else begin
        counter_q[i] <= (counter_clear[i] ? 16'd0 : counter_q[i]) + {15'd0, counter_event[i]};
      end
    end
  end

  // WEIGHT STAGING
  // A write of WDATA7 commits the staged word in the next cycle, when all eight
  // parts are in flops, and then steps WADDR.
  generate
    for (genvar k = 0; k < 8; k++) begin : g_stage
      logic [31:0] stage_q;

      assign stage_load[k] = write_ok & page_weight_q & (word_q == 6'(k));

      clock_gate u_stage_gate (
        .clk     (clk),
        .en      (stage_load[k] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (stage_clk[k])
      );

      always_ff @(posedge stage_clk[k]) begin
        if (!rst_n) begin
          stage_q <= 32'h0000_0000;
        end else begin
          stage_q <= access_wdata_q;
        end
      end

      assign stage_word[k] = stage_q;
      assign weight_wr_data[32*k +: 32] = stage_q;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      waddr_q <= 9'd0;
    end else begin
      commit_q <= stage_load[7];
      if (write_ok & page_weight_q & (word_q == WORD_WADDR)) begin
        waddr_q <= access_wdata_q[8:0];
      end else if (commit_q) begin
        waddr_q <= waddr_q + 9'd1;
      end
    end
  end

  assign weight_wr_en = commit_q;
  assign weight_wr_addr = waddr_q;

  // REQUANTIZATION PARAMETERS
  generate
    for (genvar c = 0; c < CHANNELS; c++) begin : g_requant
      logic [20:0] requant_q;

      assign requant_load[c] = write_ok & channel_select_q[c];

      clock_gate u_requant_gate (
        .clk     (clk),
        .en      (requant_load[c] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (requant_clk[c])
      );

      always_ff @(posedge requant_clk[c]) begin
        if (!rst_n) begin
          requant_q <= 21'd0;
        end else begin
          requant_q <= access_wdata_q[20:0];
        end
      end

      assign requant_word[c] = requant_q;
      assign rq_scale[16*c +: 16] = requant_q[15:0];
      assign rq_shift[5*c +: 5] = requant_q[20:16];
    end
  endgenerate

endmodule
