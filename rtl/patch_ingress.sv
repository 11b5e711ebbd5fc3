// Patch stream framing, CRC check, ping-pong patch buffers and event hand-off.
module patch_ingress (
  input  logic         clk,
  input  logic         rst_n,

  // STREAM
  input  logic         patch_valid,
  input  logic [127:0] patch_data,
  input  logic         patch_last,
  output logic         patch_ready,

  // CONTROL
  input  logic         run,
  output logic         idle,
  output logic         buffers_full,

  // EVENTS TO TRACK UPDATE
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic         ev_kind,
  output logic [15:0]  ev_frame,
  output logic [13:0]  ev_x,
  output logic [13:0]  ev_y,
  output logic         ev_buf,
  input  logic [1:0]   buf_release,

  // ENGINE READ PORT
  input  logic         patch_rd_en,
  input  logic         patch_rd_sel,
  input  logic [7:0]   patch_rd_addr,
  output logic [127:0] patch_rd_data,

  // PATCH BUFFERS
  output logic         pram0_en,
  output logic         pram0_we,
  output logic [7:0]   pram0_addr,
  output logic [127:0] pram0_wdata,
  input  logic [127:0] pram0_rdata,
  output logic         pram1_en,
  output logic         pram1_we,
  output logic [7:0]   pram1_addr,
  output logic [127:0] pram1_wdata,
  input  logic [127:0] pram1_rdata,

  // COUNTER EVENTS
  output logic         cnt_blob_accepted,
  output logic         cnt_crc_error,
  output logic         cnt_length_error,
  output logic         cnt_frame_gap
);

  localparam logic [3:0] TYPE_BLOB = 4'h1;
  localparam logic [3:0] TYPE_END  = 4'h2;
  localparam logic [7:0] BLOB_LAST = 8'd193;  // index of the trailer of a blob packet
  localparam logic [7:0] END_LAST  = 8'd1;
  localparam logic [7:0] PATCH_WORDS = 8'd192;
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam int EVENT_DEPTH = 4;

  // CRC-16 over a 128-bit beat, bit 127 first. The update is linear, so the data
  // term (zero start state) and the state term (zero data) are formed apart and
  // only the state term stays in the loop, as in the thread "128-bit scrambling
  // and CRC computations". Each term bit is the parity of a constant mask.
  function automatic logic [15:0] crc_step(input logic [15:0] state, input logic data);
    return {state[14:0], 1'b0} ^ ((state[15] ^ data) ? CRC_POLY : 16'h0000);
  endfunction

  function automatic logic [16*128-1:0] data_masks();
    logic [16*128-1:0] masks;
    logic [15:0] state;
    masks = '0;
    for (int j = 0; j < 128; j++) begin
      state = 16'h0000;
      for (int i = 127; i >= 0; i--) begin
        state = crc_step(state, i == j);
      end
      for (int k = 0; k < 16; k++) begin
        masks[k*128+j] = state[k];
      end
    end
    return masks;
  endfunction

  function automatic logic [16*16-1:0] state_masks();
    logic [16*16-1:0] masks;
    logic [15:0] state;
    masks = '0;
    for (int j = 0; j < 16; j++) begin
      state = 16'h0001 << j;
      for (int i = 0; i < 128; i++) begin
        state = crc_step(state, 1'b0);
      end
      for (int k = 0; k < 16; k++) begin
        masks[k*16+j] = state[k];
      end
    end
    return masks;
  endfunction

  localparam logic [16*128-1:0] DATA_MASKS = data_masks();
  localparam logic [16*16-1:0] STATE_MASKS = state_masks();

  // PORT STAGE
  logic         ready_q;
  logic         in_packet_q;
  logic         packet_buf_q;
  logic [1:0]   held_q;
  logic [2:0]   slots_q;

  logic         accept;
  logic         start;
  logic         start_buf;
  logic         beat_buf;
  logic         in_packet_d;
  logic [1:0]   claim;
  logic [1:0]   verdict_free;
  logic [1:0]   release_mask;
  logic [1:0]   held_d;
  logic [2:0]   slots_d;
  logic [2:0]   slots_kept;
  logic [1:0]   held_kept;
  logic         boundary_ready;
  logic         single_ready;
  logic         ready_d;

  // BEAT STAGE
  logic         beat_take_q;
  logic         beat_last_q;
  logic         beat_buf_q;
  logic [127:0] beat_data_q;
  logic [7:0]   index_q;
  logic [7:0]   write_addr_q;
  logic [3:0]   desc_type_q;
  logic [15:0]  desc_frame_q;
  logic [13:0]  desc_x_q;
  logic [13:0]  desc_y_q;

  logic         beat_first;
  logic         beat_write;
  logic         length_bad;

  logic [15:0]  term;

  // CHECK STAGE
  logic [15:0]  term_q;
  logic         term_valid_q;
  logic [15:0]  crc_q;
  logic [15:0]  crc_next;
  logic         check_q;
  logic         check_buf_q;
  logic         check_length_bad_q;
  logic [15:0]  trailer_q;

  // VERDICT STAGE
  logic         verdict_q;
  logic         verdict_length_bad_q;
  logic         verdict_crc_bad_q;
  logic         verdict_buf_q;
  logic [3:0]   verdict_type_q;
  logic [15:0]  verdict_frame_q;
  logic [13:0]  verdict_x_q;
  logic [13:0]  verdict_y_q;

  logic         frame_known_q;
  logic [15:0]  frame_q;

  logic         verdict_pass;
  logic         verdict_blob;
  logic         verdict_gap;
  logic [1:0]   verdict_events;
  logic         verdict_release;

  // EVENT QUEUE
  logic [45:0]  event_mem_q [EVENT_DEPTH];
  logic [1:0]   event_wptr_q;
  logic [1:0]   event_rptr_q;
  logic [2:0]   event_count_q;
  logic [45:0]  event_first;
  logic [45:0]  event_second;
  logic         event_pop;

  // ENGINE READ
  logic         read_sel_q;
  logic         write0;
  logic         write1;

  // PORT STAGE
  assign accept = patch_valid & ready_q;
  assign start = accept & ~in_packet_q;
  assign start_buf = held_q[0];
  assign beat_buf = in_packet_q ? packet_buf_q : start_buf;
  assign in_packet_d = accept ? ~patch_last : in_packet_q;
  assign claim = start ? (start_buf ? 2'b10 : 2'b01) : 2'b00;
  assign verdict_free = (verdict_q & verdict_release) ? (verdict_buf_q ? 2'b10 : 2'b01) : 2'b00;
  assign release_mask = buf_release | verdict_free;
  assign held_d = (held_q | claim) & ~release_mask;

  // Every packet reserves room for two events (an inserted frame end and its own)
  // when it starts, and the verdict returns what it does not use.
  assign slots_kept = slots_q - (verdict_q ? 3'd2 - {1'b0, verdict_events} : 3'd0) - {2'b00, event_pop};
  assign slots_d = slots_kept + (start ? 3'd2 : 3'd0);

  // The stream inputs arrive late, so both outcomes of the next boundary are
  // formed from internal state first and patch_valid and patch_last only select.
  assign held_kept = held_q & ~release_mask;
  assign boundary_ready = run & (held_kept != 2'b11) & (slots_kept <= 3'(EVENT_DEPTH - 2));
  assign single_ready = run & ((held_kept | (start_buf ? 2'b10 : 2'b01)) != 2'b11) & (slots_kept == 3'd0);
  assign ready_d = accept ? (~patch_last | (in_packet_q ? boundary_ready : single_ready))
                          : (in_packet_q | boundary_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_packet_q <= 1'b0;
      packet_buf_q <= 1'b0;
      held_q <= 2'b00;
      slots_q <= 3'd0;
    end else begin
      ready_q <= ready_d;
      in_packet_q <= in_packet_d;
      held_q <= held_d;
      slots_q <= slots_d;
      if (start) begin
        packet_buf_q <= start_buf;
      end
    end
  end

  assign patch_ready = ready_q;
  assign buffers_full = &held_q;
  assign idle = (slots_q == 3'd0);

  // BEAT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_take_q <= 1'b0;
    end else begin
      beat_take_q <= accept;
    end
  end

  // The beat is registered every cycle, and only taken beats are used.
  always_ff @(posedge clk) begin
    beat_last_q <= patch_last;
    beat_buf_q <= beat_buf;
    beat_data_q <= patch_data;
  end

  assign beat_first = (index_q == 8'd0);
  assign beat_write = beat_take_q & ~beat_first & ~beat_last_q & (write_addr_q != PATCH_WORDS);
  assign length_bad = beat_first
                    | ~(((desc_type_q == TYPE_BLOB) & (index_q == BLOB_LAST))
                      | ((desc_type_q == TYPE_END) & (index_q == END_LAST)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= 8'd0;
      write_addr_q <= 8'd0;
    end else if (beat_take_q) begin
      if (beat_last_q) begin
        index_q <= 8'd0;
        write_addr_q <= 8'd0;
      end else begin
        if (index_q != 8'hFF) begin
          index_q <= index_q + 8'd1;
        end
        if (beat_write) begin
          write_addr_q <= write_addr_q + 8'd1;
        end
      end
    end
  end

  // DESCRIPTOR
  always_ff @(posedge clk) begin
    if (beat_take_q & beat_first) begin
      desc_type_q <= beat_data_q[127:124];
      desc_frame_q <= beat_data_q[123:108];
      desc_x_q <= beat_data_q[107:94];
      desc_y_q <= beat_data_q[93:80];
    end
  end

  // DATA TERM
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      term[k] = ^(beat_data_q & DATA_MASKS[k*128 +: 128]);
    end
  end

  // CHECK STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      term_valid_q <= beat_take_q & ~beat_last_q;
      check_q <= beat_take_q & beat_last_q;
    end
  end

  always_ff @(posedge clk) begin
    term_q <= term;
    check_buf_q <= beat_buf_q;
    check_length_bad_q <= length_bad;
    trailer_q <= beat_data_q[15:0];
  end

  // CRC LOOP
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      crc_next[k] = ^(crc_q & STATE_MASKS[k*16 +: 16]) ^ term_q[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_q <= CRC_INIT;
    end else if (check_q) begin
      crc_q <= CRC_INIT;
    end else if (term_valid_q) begin
      crc_q <= crc_next;
    end
  end

  // VERDICT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_q <= 1'b0;
    end else begin
      verdict_q <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    if (check_q) begin
      verdict_length_bad_q <= check_length_bad_q;
      verdict_crc_bad_q <= (crc_q != trailer_q);
      verdict_buf_q <= check_buf_q;
      verdict_type_q <= desc_type_q;
      verdict_frame_q <= desc_frame_q;
      verdict_x_q <= desc_x_q;
      verdict_y_q <= desc_y_q;
    end
  end

  assign verdict_pass = ~verdict_length_bad_q & ~verdict_crc_bad_q;
  assign verdict_blob = (verdict_type_q == TYPE_BLOB);
  assign verdict_gap = verdict_pass & frame_known_q & (verdict_frame_q != frame_q);
  assign verdict_events = verdict_pass ? (verdict_gap ? 2'd2 : 2'd1) : 2'd0;
  assign verdict_release = ~verdict_pass | ~verdict_blob;

  // FRAME NUMBER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_known_q <= 1'b0;
      frame_q <= 16'h0000;
    end else if (verdict_q & verdict_pass) begin
      frame_known_q <= 1'b1;
      frame_q <= verdict_blob ? verdict_frame_q : verdict_frame_q + 16'd1;
    end
  end

  // EVENT QUEUE
  // Entry {kind, frame, x, y, buffer}. An inserted frame end goes ahead of the
  // packet's own event.
  assign event_second = {~verdict_blob, verdict_frame_q, verdict_x_q, verdict_y_q, verdict_buf_q};
  assign event_first = verdict_gap ? {1'b1, frame_q, 14'd0, 14'd0, 1'b0} : event_second;
  assign event_pop = ev_valid & ev_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_wptr_q <= 2'd0;
      event_rptr_q <= 2'd0;
      event_count_q <= 3'd0;
    end else begin
      event_wptr_q <= event_wptr_q + (verdict_q ? verdict_events : 2'd0);
      event_rptr_q <= event_rptr_q + {1'b0, event_pop};
      event_count_q <= event_count_q + (verdict_q ? {1'b0, verdict_events} : 3'd0) - {2'b00, event_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_q & verdict_pass) begin
      event_mem_q[event_wptr_q] <= event_first;
      if (verdict_gap) begin
        event_mem_q[event_wptr_q + 2'd1] <= event_second;
      end
    end
  end

  assign ev_valid = (event_count_q != 3'd0);
  assign {ev_kind, ev_frame, ev_x, ev_y, ev_buf} = event_mem_q[event_rptr_q];

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_blob_accepted <= 1'b0;
      cnt_crc_error <= 1'b0;
      cnt_length_error <= 1'b0;
      cnt_frame_gap <= 1'b0;
    end else begin
      cnt_blob_accepted <= verdict_q & verdict_pass & verdict_blob;
      cnt_crc_error <= verdict_q & ~verdict_length_bad_q & verdict_crc_bad_q;
      cnt_length_error <= verdict_q & verdict_length_bad_q;
      cnt_frame_gap <= verdict_q & verdict_gap;
    end
  end

  // PATCH BUFFERS
  // A buffer is written only while this unit holds it for the packet in progress,
  // and read only after its blob was handed on, so a write never meets a read.
  assign write0 = beat_write & ~beat_buf_q;
  assign write1 = beat_write & beat_buf_q;

  assign pram0_en = write0 | (patch_rd_en & ~patch_rd_sel);
  assign pram0_we = write0;
  assign pram0_addr = write0 ? write_addr_q : patch_rd_addr;
  assign pram0_wdata = beat_data_q;
  assign pram1_en = write1 | (patch_rd_en & patch_rd_sel);
  assign pram1_we = write1;
  assign pram1_addr = write1 ? write_addr_q : patch_rd_addr;
  assign pram1_wdata = beat_data_q;

  always_ff @(posedge clk) begin
    read_sel_q <= patch_rd_sel;
  end

  assign patch_rd_data = read_sel_q ? pram1_rdata : pram0_rdata;

endmodule
