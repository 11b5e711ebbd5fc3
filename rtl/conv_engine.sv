// Convolution engine running L1 to L3 of a patch and the head on 32 MAC lanes.
module conv_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              patch_start,
  input  logic              patch_sel,
  input  logic              head_start,
  input  logic [255:0]      head_in,
  output logic              busy,
  output logic              embed_valid,
  output logic [255:0]      embed,
  output logic              head_valid,
  output logic [3:0]        head_class,
  output logic [7:0]        head_score,

  output logic              patch_rd_en,
  output logic              patch_rd_sel,
  output logic [7:0]        patch_rd_addr,
  input  logic [127:0]      patch_rd_data,

  input  logic              weight_wr_en,
  input  logic [8:0]        weight_wr_addr,
  input  logic [255:0]      weight_wr_data,
  input  logic [96*16-1:0]  rq_scale,
  input  logic [96*5-1:0]   rq_shift,

  output logic              wram0_en,
  output logic              wram0_we,
  output logic [7:0]        wram0_addr,
  output logic [255:0]      wram0_wdata,
  input  logic [255:0]      wram0_rdata,
  output logic              wram1_en,
  output logic              wram1_we,
  output logic [7:0]        wram1_addr,
  output logic [255:0]      wram1_wdata,
  input  logic [255:0]      wram1_rdata,
  output logic              act0_en,
  output logic              act0_we,
  output logic [7:0]        act0_addr,
  output logic [127:0]      act0_wdata,
  input  logic [127:0]      act0_rdata,
  output logic              act1_en,
  output logic              act1_we,
  output logic [7:0]        act1_addr,
  output logic [63:0]       act1_wdata,
  input  logic [63:0]       act1_rdata
);

  localparam int LANES = 32;

  localparam logic [1:0] LAYER_ONE = 2'd0;
  localparam logic [1:0] LAYER_TWO = 2'd1;
  localparam logic [1:0] LAYER_THREE = 2'd2;
  localparam logic [1:0] LAYER_HEAD = 2'd3;

  // JOB CONTROL
  logic       job_done;
  logic       layer_done;
  logic [1:0] layer;

  assign job_done = embed_valid | head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      patch_rd_sel <= 1'b0;
    end else begin
      if (patch_start | head_start)
        busy <= 1'b1;
      else if (job_done)
        busy <= 1'b0;
      if (patch_start)
        patch_rd_sel <= patch_sel;
    end
  end

  // LAYER SHAPES
  logic [4:0] channel_last;
  logic [2:0] column_last;
  logic [3:0] row_last;
  logic [8:0] weight_base;
  logic [6:0] channel_base;

  always_comb begin
    case (layer)
      LAYER_ONE: begin
        channel_last = 5'd2;
        column_last = 3'd7;
        row_last = 4'd15;
        weight_base = 9'd0;
        channel_base = 7'd0;
      end
      LAYER_TWO: begin
        channel_last = 5'd15;
        column_last = 3'd7;
        row_last = 4'd7;
        weight_base = 9'd27;
        channel_base = 7'd16;
      end
      LAYER_THREE: begin
        channel_last = 5'd31;
        column_last = 3'd3;
        row_last = 4'd3;
        weight_base = 9'd171;
        channel_base = 7'd48;
      end
      default: begin
        channel_last = 5'd31;
        column_last = 3'd0;
        row_last = 4'd0;
        weight_base = 9'd459;
        channel_base = 7'd80;
      end
    endcase
  end

  // TAP SEQUENCER
  // The counters name the next tap. In L1 a pixel pair takes a slot of 32
  // cycles, 27 taps and 5 idle, because requant drains 32 results a pair.
  logic       issue_run;
  logic [4:0] slot_cycle;
  logic [4:0] tap_channel;
  logic [1:0] tap_kx;
  logic [1:0] tap_ky;
  logic [2:0] pixel_x;
  logic [3:0] pixel_y;
  logic [8:0] weight_address;
  logic       tap_slot;
  logic       issue_tap;
  logic       channel_wrap;
  logic       position_last;
  logic       pixel_end;
  logic       layer_end;
  logic       pixel_advance;

  assign tap_slot = (layer != LAYER_ONE) | (slot_cycle < 5'd27);
  assign issue_tap = issue_run & tap_slot;
  assign channel_wrap = (tap_channel == channel_last);
  assign position_last = (layer == LAYER_HEAD) | ((tap_kx == 2'd2) & (tap_ky == 2'd2));
  assign pixel_end = channel_wrap & position_last;
  assign layer_end = pixel_end & (pixel_x == column_last) & (pixel_y == row_last);
  assign pixel_advance = (layer == LAYER_ONE) ? (slot_cycle == 5'd31) : (tap_slot & pixel_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer <= LAYER_ONE;
      issue_run <= 1'b0;
      slot_cycle <= 5'd0;
      tap_channel <= 5'd0;
      tap_kx <= 2'd0;
      tap_ky <= 2'd0;
      pixel_x <= 3'd0;
      pixel_y <= 4'd0;
      weight_address <= 9'd0;
    end else if (patch_start | head_start | layer_done) begin
      issue_run <= 1'b1;
      slot_cycle <= 5'd0;
      tap_channel <= 5'd0;
      tap_kx <= 2'd0;
      tap_ky <= 2'd0;
      pixel_x <= 3'd0;
      pixel_y <= 4'd0;
      if (patch_start) begin
        layer <= LAYER_ONE;
        weight_address <= 9'd0;
      end else if (head_start) begin
        layer <= LAYER_HEAD;
        weight_address <= 9'd459;
      end else if (layer == LAYER_ONE) begin
        layer <= LAYER_TWO;
        weight_address <= 9'd27;
      end else begin
        layer <= LAYER_THREE;
        weight_address <= 9'd171;
      end
    end else if (issue_run) begin
      slot_cycle <= slot_cycle + 5'd1;
      if (tap_slot) begin
        if (!channel_wrap) begin
          tap_channel <= tap_channel + 5'd1;
        end else begin
          tap_channel <= 5'd0;
          if (position_last) begin
            tap_kx <= 2'd0;
            tap_ky <= 2'd0;
          end else if (tap_kx == 2'd2) begin
            tap_kx <= 2'd0;
            tap_ky <= tap_ky + 2'd1;
          end else begin
            tap_kx <= tap_kx + 2'd1;
          end
        end
        weight_address <= pixel_end ? weight_base : weight_address + 9'd1;
        if (layer_end)
          issue_run <= 1'b0;
      end
      if (pixel_advance) begin
        if (pixel_x == column_last) begin
          pixel_x <= 3'd0;
          pixel_y <= pixel_y + 4'd1;
        end else begin
          pixel_x <= pixel_x + 3'd1;
        end
      end
    end
  end

  // TAP DECODE
  logic       pad_top;
  logic       pad_even;
  logic       pad_odd;
  logic       word_start;
  logic       window_load_next;
  logic [3:0] input_y;
  logic [3:0] input_x;

  assign pad_top = (pixel_y == 4'd0) & (tap_ky == 2'd0);
  assign pad_even = (layer != LAYER_HEAD) & (pad_top | ((pixel_x == 3'd0) & (tap_kx == 2'd0)));
  assign pad_odd = (layer == LAYER_ONE) ? pad_top : pad_even;
  assign input_y = {pixel_y[2:0], 1'b0} + {2'd0, tap_ky} - 4'd1;
  assign input_x = {pixel_x, 1'b0} + {2'd0, tap_kx} - 4'd1;

  always_comb begin
    case (layer)
      LAYER_ONE: word_start = (tap_channel == 5'd0) & (tap_kx == 2'd0) & ~pad_top;
      LAYER_TWO: word_start = (tap_channel == 5'd0) & ~pad_even;
      LAYER_THREE: word_start = (tap_channel[2:0] == 3'd0) & ~pad_even;
      default: word_start = 1'b0;
    endcase
  end

  assign window_load_next = issue_tap & word_start;

  // ISSUE STAGE
  // These registers drive the weight and activation macros.
  logic       issue_first;
  logic       issue_last;
  logic       issue_pad_even;
  logic       issue_pad_odd;
  logic       issue_window_load;
  logic       issue_bank;
  logic       issue_valid;
  logic       weight_read0;
  logic       weight_read1;
  logic [7:0] weight_read_address;
  logic       act0_read;
  logic       act1_read;
  logic [7:0] act_read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_pad_even <= 1'b0;
      issue_pad_odd <= 1'b0;
      issue_window_load <= 1'b0;
      issue_bank <= 1'b0;
      weight_read0 <= 1'b0;
      weight_read1 <= 1'b0;
      weight_read_address <= 8'd0;
      act0_read <= 1'b0;
      act1_read <= 1'b0;
      act_read_address <= 8'd0;
    end else begin
      issue_valid <= issue_tap;
      issue_first <= issue_tap & (tap_channel == 5'd0) & (tap_kx == 2'd0) & (tap_ky == 2'd0);
      issue_last <= issue_tap & pixel_end;
      issue_pad_even <= pad_even;
      issue_pad_odd <= pad_odd;
      issue_window_load <= window_load_next;
      issue_bank <= weight_address[8];
      weight_read0 <= issue_tap & ~weight_address[8];
      weight_read1 <= issue_tap & weight_address[8];
      weight_read_address <= weight_address[7:0];
      act0_read <= window_load_next & (layer == LAYER_TWO);
      act1_read <= window_load_next & (layer == LAYER_THREE);
      if (layer == LAYER_TWO)
        act_read_address <= {input_y, input_x};
      else
        act_read_address <= {input_y[2:0], input_x[2:0], tap_channel[4:3]};
    end
  end

  // PATCH WORD FETCH
  // A segment is one kernel row of a pixel pair: 15 bytes in one or two
  // words, read in the two cycles before its first tap. Those of segment 0
  // are read in the idle cycles 30 and 31 of the slot before.
  logic       fetch_first_word;
  logic       fetch_second_word;
  logic       fetch_next_pair;
  logic [2:0] fetch_pair;
  logic [4:0] fetch_row;
  logic       fetch_row_valid;
  logic [2:0] fetch_word_offset;
  logic       fetch_two_words;
  logic [7:0] fetch_address;
  logic       patch_read_second;

  assign fetch_first_word = (slot_cycle == 5'd7) | (slot_cycle == 5'd16) | (slot_cycle == 5'd30);
  assign fetch_second_word = (slot_cycle == 5'd8) | (slot_cycle == 5'd17) | (slot_cycle == 5'd31);
  assign fetch_next_pair = (slot_cycle >= 5'd30);

  always_comb begin
    if (!fetch_next_pair) begin
      fetch_pair = pixel_x;
      fetch_row = {pixel_y, slot_cycle >= 5'd16};
      fetch_row_valid = 1'b1;
    end else if (pixel_x != 3'd7) begin
      fetch_pair = pixel_x + 3'd1;
      fetch_row = {pixel_y, 1'b0} - 5'd1;
      fetch_row_valid = (pixel_y != 4'd0);
    end else begin
      fetch_pair = 3'd0;
      fetch_row = {pixel_y, 1'b1};
      fetch_row_valid = (pixel_y != 4'd15);
    end
  end

  always_comb begin
    case (fetch_pair)
      3'd0: fetch_word_offset = 3'd0;
      3'd1: fetch_word_offset = 3'd0;
      3'd2: fetch_word_offset = 3'd1;
      3'd3: fetch_word_offset = 3'd2;
      3'd4: fetch_word_offset = 3'd2;
      3'd5: fetch_word_offset = 3'd3;
      3'd6: fetch_word_offset = 3'd4;
      default: fetch_word_offset = 3'd5;
    endcase
  end

  assign fetch_two_words = (fetch_pair != 3'd0) & (fetch_pair != 3'd3) & (fetch_pair != 3'd7);
  assign fetch_address = {1'b0, fetch_row, 2'b00} + {2'b00, fetch_row, 1'b0} + {5'd0, fetch_word_offset} + {7'd0, fetch_second_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_rd_en <= 1'b0;
      patch_rd_addr <= 8'd0;
      patch_read_second <= 1'b0;
    end else begin
      patch_rd_en <= issue_run & (layer == LAYER_ONE) & fetch_row_valid & (fetch_first_word | (fetch_second_word & fetch_two_words));
      patch_rd_addr <= fetch_address;
      patch_read_second <= fetch_second_word;
    end
  end

  // PIPELINE STAGES
  // A tap is issued, then its macro data arrive, the lane operands load, the
  // product forms and it is accumulated, one stage a cycle.
  logic data_valid;
  logic data_first;
  logic data_last;
  logic data_pad_even;
  logic data_pad_odd;
  logic data_window_load;
  logic data_bank;
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic operand_pad_even;
  logic operand_pad_odd;
  logic operand_bank;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic accumulate_last;
  logic read0_done;
  logic read1_done;
  logic capture_a;
  logic capture_b;
  logic lane_clock_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      data_pad_even <= 1'b0;
      data_pad_odd <= 1'b0;
      data_window_load <= 1'b0;
      data_bank <= 1'b0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_pad_even <= 1'b0;
      operand_pad_odd <= 1'b0;
      operand_bank <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      accumulate_last <= 1'b0;
      read0_done <= 1'b0;
      read1_done <= 1'b0;
      capture_a <= 1'b0;
      capture_b <= 1'b0;
      lane_clock_on <= 1'b0;
    end else begin
      data_valid <= issue_valid;
      data_first <= issue_first;
      data_last <= issue_last;
      data_pad_even <= issue_pad_even;
      data_pad_odd <= issue_pad_odd;
      data_window_load <= issue_window_load;
      data_bank <= issue_bank;
      operand_valid <= data_valid;
      operand_first <= data_first;
      operand_last <= data_last;
      operand_pad_even <= data_pad_even;
      operand_pad_odd <= data_pad_odd;
      operand_bank <= data_bank;
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last <= operand_last;
      accumulate_last <= product_last;
      read0_done <= weight_read0;
      read1_done <= weight_read1;
      capture_a <= patch_rd_en & ~patch_read_second;
      capture_b <= patch_rd_en & patch_read_second;
      lane_clock_on <= data_valid | operand_valid | product_valid;
    end
  end

  // WEIGHT ROWS
  // One row of flops stands beside the read pins of each weight macro.
  logic         row0_clock;
  logic         row1_clock;
  logic [255:0] weight_row0;
  logic [255:0] weight_row1;

  clock_gate u_row0_gate (
    .clk     (clk),
    .en      (read0_done),
    .scan_en (scan_en),
    .gclk    (row0_clock)
  );

  clock_gate u_row1_gate (
    .clk     (clk),
    .en      (read1_done),
    .scan_en (scan_en),
    .gclk    (row1_clock)
  );

  always_ff @(posedge row0_clock) begin
    weight_row0 <= wram0_rdata;
  end

  always_ff @(posedge row1_clock) begin
    weight_row1 <= wram1_rdata;
  end

  // PATCH WORDS
  logic         word_a_clock;
  logic         word_b_clock;
  logic [127:0] patch_word_a;
  logic [103:0] patch_word_b;                     // bytes 0 to 12 of the second word

  clock_gate u_word_a_gate (
    .clk     (clk),
    .en      (capture_a),
    .scan_en (scan_en),
    .gclk    (word_a_clock)
  );

  clock_gate u_word_b_gate (
    .clk     (clk),
    .en      (capture_b),
    .scan_en (scan_en),
    .gclk    (word_b_clock)
  );

  always_ff @(posedge word_a_clock) begin
    patch_word_a <= patch_rd_data;
  end

  always_ff @(posedge word_b_clock) begin
    patch_word_b <= patch_rd_data[127:24];
  end

  // ACTIVATION WINDOW
  // The window holds the bytes of the current segment or activation word,
  // byte 0 lowest, and shifts one byte a tap. In L1 the even pixel takes
  // byte 0 and the odd pixel byte 6, two columns further on. The segment is
  // aligned by the live pixel_x, which still names its pair because pairs
  // advance only at slot cycle 31.
  logic [231:0] patch_pair;
  logic [127:0] segment_bytes;
  logic [127:0] window_source;
  logic [127:0] window;
  logic         window_clock;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      patch_pair[8*n +: 8] = patch_word_a[127-8*n -: 8];
    end
    for (int n = 0; n < 13; n++) begin
      patch_pair[128+8*n +: 8] = patch_word_b[103-8*n -: 8];
    end
  end

  always_comb begin
    case (pixel_x)
      3'd0: segment_bytes = {patch_pair[103:0], 24'd0};
      3'd1: segment_bytes = patch_pair[72 +: 128];
      3'd2: segment_bytes = patch_pair[40 +: 128];
      3'd3: segment_bytes = patch_pair[8 +: 128];
      3'd4: segment_bytes = patch_pair[104 +: 128];
      3'd5: segment_bytes = patch_pair[72 +: 128];
      3'd6: segment_bytes = patch_pair[40 +: 128];
      default: segment_bytes = patch_pair[8 +: 128];
    endcase
  end

  always_comb begin
    case (layer)
      LAYER_ONE: window_source = segment_bytes;
      LAYER_TWO: window_source = act0_rdata;
      default: window_source = {64'd0, act1_rdata};
    endcase
  end

  clock_gate u_window_gate (
    .clk     (clk),
    .en      (data_window_load | operand_valid),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (data_window_load)
      window <= window_source;
    else
      window <= {8'd0, window[127:8]};
  end

  // HEAD INPUT
  logic         head_clock;
  logic         head_shift;
  logic [255:0] head_word;

  assign head_shift = operand_valid & (layer == LAYER_HEAD);

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_start | head_shift),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_start)
      head_word <= head_in;
    else
      head_word <= {8'd0, head_word[255:8]};
  end

  // ACTIVATION BROADCAST
  // Each lane registers the byte of its half at the end of the operand stage.
  logic [7:0] activation_even;
  logic [7:0] activation_odd;

  always_comb begin
    if (layer == LAYER_HEAD) begin
      activation_even = head_word[7:0];
      activation_odd = head_word[7:0];
    end else begin
      activation_even = operand_pad_even ? 8'd0 : window[7:0];
      activation_odd = operand_pad_odd ? 8'd0 : ((layer == LAYER_ONE) ? window[55:48] : window[7:0]);
    end
  end

  // MAC LANES
  logic [32*LANES+31:0] shadow_chain;
  logic [31:0]          shadow_head;
  logic                 drain_active;

  assign shadow_chain[32*LANES +: 32] = 32'd0;
  assign shadow_head = shadow_chain[31:0];

  genvar lane;

  for (lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .mac_enable    (lane_clock_on),
      .weight_low    (weight_row0[8*lane +: 8]),
      .weight_high   (weight_row1[8*lane +: 8]),
      .weight_select (operand_bank),
      .activation    ((lane < LANES / 2) ? activation_even : activation_odd),
      .first         (product_first),
      .last          (product_last),
      .shadow_load   (accumulate_last),
      .shadow_shift  (drain_active),
      .shadow_in     (shadow_chain[32*lane+32 +: 32]),
      .shadow_out    (shadow_chain[32*lane +: 32])
    );
  end

  // DRAIN
  // The shadow registers shift toward lane 0, one lane a cycle, into requant.
  // In the head only lanes 0 to 15 are drained.
  logic [4:0] drain_count;
  logic [4:0] drain_final;
  logic [6:0] requant_channel;

  assign drain_final = (layer == LAYER_HEAD) ? 5'd15 : 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_count <= 5'd0;
      requant_channel <= 7'd0;
    end else begin
      if (accumulate_last) begin
        drain_active <= 1'b1;
        drain_count <= 5'd0;
        requant_channel <= channel_base;
      end else if (drain_active) begin
        drain_count <= drain_count + 5'd1;
        if (drain_count == drain_final)
          drain_active <= 1'b0;
        if (layer == LAYER_ONE)
          requant_channel <= {3'd0, requant_channel[3:0] + 4'd1};
        else
          requant_channel <= requant_channel + 7'd1;
      end
    end
  end

  // REQUANT PARAMETERS
  // The 96-way parameter select takes two cycles: a 16-way select in each of
  // six groups of channels, registered, then a 6-way select into requant. The
  // accumulator waits one cycle to stay in step. Each shift sits in an 8-bit
  // slot, so no index is multiplied by five.
  localparam int GROUPS = 6;

  logic [96*8-1:0]      shift_slots;
  logic [16*GROUPS-1:0] group_scale;
  logic [8*GROUPS-1:0]  group_shift;
  logic [2:0]           group_select;
  logic                 staged_valid;
  logic                 staged_relu;
  logic [31:0]          staged_value;

  always_comb begin
    for (int c = 0; c < 96; c++) begin
      shift_slots[8*c +: 8] = {3'd0, rq_shift[5*c +: 5]};
    end
  end

  genvar group;

  for (group = 0; group < GROUPS; group++) begin : g_group
    logic [255:0] scale_bank;
    logic [127:0] shift_bank;
    logic [15:0]  scale_pick;
    logic [7:0]   shift_pick;

    assign scale_bank = rq_scale[256*group +: 256];
    assign shift_bank = shift_slots[128*group +: 128];

    always_ff @(posedge clk) begin
      scale_pick <= scale_bank[16*requant_channel[3:0] +: 16];
      shift_pick <= shift_bank[8*requant_channel[3:0] +: 8];
    end

    assign group_scale[16*group +: 16] = scale_pick;
    assign group_shift[8*group +: 8] = shift_pick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      staged_valid <= 1'b0;
    else
      staged_valid <= drain_active;
  end

  always_ff @(posedge clk) begin
    group_select <= requant_channel[6:4];
    staged_relu <= (layer != LAYER_HEAD);
    staged_value <= shadow_head;
  end

  // REQUANT
  logic        requant_valid;
  logic [7:0]  requant_value;
  logic [47:0] requant_rounded;

  requant u_requant (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (staged_valid),
    .in_value    (staged_value),
    .in_scale    (group_scale[16*group_select +: 16]),
    .in_shift    (group_shift[8*group_select +: 5]),
    .in_relu     (staged_relu),
    .out_valid   (requant_valid),
    .out_value   (requant_value),
    .out_rounded (requant_rounded)
  );

  // OUTPUT COLLECTION
  // L1 results gather 16 to a u_act_ram0 word and L2 results 8 to a
  // u_act_ram1 word, written in address order. In L3 word_count counts pixels.
  logic [4:0]   result_index;
  logic [7:0]   word_count;
  logic         act0_write;
  logic         act1_write;
  logic         pool_step;
  logic         pool_first;
  logic         pool_last;
  logic         embed_load;
  logic         collector_clock;
  logic [127:0] collector;

  assign pool_step = requant_valid & (layer == LAYER_THREE);
  assign layer_done = (act0_write | act1_write) & (word_count == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_index <= 5'd0;
      word_count <= 8'd0;
      act0_write <= 1'b0;
      act1_write <= 1'b0;
      pool_first <= 1'b1;
      pool_last <= 1'b0;
      embed_load <= 1'b0;
      embed_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      act0_write <= requant_valid & (layer == LAYER_ONE) & (result_index[3:0] == 4'd15);
      act1_write <= requant_valid & (layer == LAYER_TWO) & (result_index[2:0] == 3'd7);
      embed_load <= pool_step & (result_index == 5'd31) & pool_last;
      embed_valid <= embed_load;
      head_valid <= requant_valid & (layer == LAYER_HEAD) & (result_index == 5'd15);
      if (patch_start | head_start) begin
        result_index <= 5'd0;
        word_count <= 8'd0;
        pool_first <= 1'b1;
        pool_last <= 1'b0;
      end else begin
        if (pool_step && result_index == 5'd31) begin
          pool_first <= 1'b0;
          pool_last <= (word_count == 8'd14);
        end
        if (requant_valid)
          result_index <= result_index + 5'd1;
        if (act0_write | act1_write | (pool_step & (result_index == 5'd31)))
          word_count <= word_count + 8'd1;
      end
    end
  end

  clock_gate u_collector_gate (
    .clk     (clk),
    .en      (requant_valid & ((layer == LAYER_ONE) | (layer == LAYER_TWO))),
    .scan_en (scan_en),
    .gclk    (collector_clock)
  );

  always_ff @(posedge collector_clock) begin
    collector <= {requant_value, collector[127:8]};
  end

  // POOLING
  // Sums rotate through a 32-entry chain, one channel a result. The last
  // pixel adds the rounding constant, so the chain ends holding sum + 8.
  logic [10:0] pool [LANES];
  logic [10:0] pool_push;
  logic        pool_clock;
  logic        embed_clock;

  assign pool_push = (pool_first ? 11'd0 : pool[0]) + {3'd0, requant_value} + (pool_last ? 11'd8 : 11'd0);

  clock_gate u_pool_gate (
    .clk     (clk),
    .en      (pool_step),
    .scan_en (scan_en),
    .gclk    (pool_clock)
  );

  always_ff @(posedge pool_clock) begin
    for (int c = 0; c < LANES - 1; c++) begin
      pool[c] <= pool[c+1];
    end
    pool[LANES-1] <= pool_push;
  end

  clock_gate u_embed_gate (
    .clk     (clk),
    .en      (embed_load),
    .scan_en (scan_en),
    .gclk    (embed_clock)
  );

  always_ff @(posedge embed_clock) begin
    for (int c = 0; c < LANES; c++) begin
      embed[8*c +: 8] <= {1'b0, pool[c][10:4]};
    end
  end

  // HEAD ARGMAX
  // Classes leave requant in order, so a strict comparison keeps the lowest
  // index on ties. The score is the saturated value of the same result.
  logic        head_result;
  logic        best_update;
  logic [47:0] best_rounded;

  assign head_result = requant_valid & (layer == LAYER_HEAD);
  assign best_update = (result_index == 5'd0) | ($signed(requant_rounded) > $signed(best_rounded));

  always_ff @(posedge clk) begin
    if (head_result && best_update) begin
      best_rounded <= requant_rounded;
      head_class <= result_index[3:0];
      head_score <= requant_value;
    end
  end

  // MEMORY PORTS
  // Weight writes come only while the engine is idle, so they never meet a read.
  assign wram0_en = weight_read0 | (weight_wr_en & ~weight_wr_addr[8]);
  assign wram0_we = weight_wr_en & ~weight_wr_addr[8];
  assign wram0_addr = weight_wr_en ? weight_wr_addr[7:0] : weight_read_address;
  assign wram0_wdata = weight_wr_data;
  assign wram1_en = weight_read1 | (weight_wr_en & weight_wr_addr[8]);
  assign wram1_we = weight_wr_en & weight_wr_addr[8];
  assign wram1_addr = weight_wr_en ? weight_wr_addr[7:0] : weight_read_address;
  assign wram1_wdata = weight_wr_data;

  assign act0_en = act0_read | act0_write;
  assign act0_we = act0_write;
  assign act0_addr = act0_write ? word_count : act_read_address;
  assign act0_wdata = collector;
  assign act1_en = act1_read | act1_write;
  assign act1_we = act1_write;
  assign act1_addr = act1_write ? word_count : act_read_address;
  assign act1_wdata = collector[127:64];

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(busy && (patch_start || head_start)));
  assert property (@(posedge clk) disable iff (!rst_n) !(patch_start && head_start));
  assert property (@(posedge clk) disable iff (!rst_n) !(busy && weight_wr_en));
  assert property (@(posedge clk) disable iff (!rst_n) !(accumulate_last && drain_active && drain_count != drain_final));

endmodule
