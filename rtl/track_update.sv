// Job sequencer for blobs and frame ends: association, convolution, embedding sums and the sweep.
module track_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic         ev_kind,
  input  logic [15:0]  ev_frame,
  input  logic [13:0]  ev_x,
  input  logic [13:0]  ev_y,
  input  logic         ev_buf,
  output logic [1:0]   buf_release,
  output logic         idle,

  output logic         patch_start,
  output logic         patch_sel,
  input  logic         busy,
  input  logic         embed_valid,
  input  logic [255:0] embed,

  output logic         cnt_blob_dropped,
  output logic         cnt_frame,
  input  logic [14:0]  gate,
  input  logic [13:0]  exit_y,

  output logic         blob_valid,
  input  logic         blob_ready,
  output logic [13:0]  blob_x,
  output logic [13:0]  blob_y,
  output logic [14:0]  blob_gate,
  input  logic         result_valid,
  input  logic [5:0]   result_slot,
  input  logic         result_new,
  input  logic         result_drop,

  output logic         sweep_read,
  output logic         sweep_write,
  output logic [5:0]   sweep_slot,
  output logic [13:0]  sweep_px,
  output logic [13:0]  sweep_py,
  output logic         sweep_live,
  output logic         sweep_reported,
  input  logic [13:0]  slot_px,
  input  logic [13:0]  slot_py,
  input  logic [13:0]  slot_mx,
  input  logic [13:0]  slot_my,
  input  logic         slot_live,
  input  logic         slot_reserved,
  input  logic         slot_claimed,
  input  logic         slot_reported,

  output logic         exit_valid,
  input  logic         exit_ready,
  output logic [5:0]   exit_slot,
  output logic [5:0]   exit_count,
  output logic [11:0]  exit_pixel_x,
  output logic [11:0]  exit_pixel_y,
  output logic [15:0]  exit_frame,
  output logic         sum_valid,
  output logic [15:0]  sum_value,
  input  logic         exit_idle,

  output logic         sum0_en,
  output logic         sum0_we,
  output logic [5:0]   sum0_addr,
  output logic [255:0] sum0_wdata,
  input  logic [255:0] sum0_rdata,
  output logic         sum1_en,
  output logic         sum1_we,
  output logic [5:0]   sum1_addr,
  output logic [255:0] sum1_wdata,
  input  logic [255:0] sum1_rdata,
  output logic         meta_en,
  output logic         meta_we,
  output logic [5:0]   meta_addr,
  output logic [27:0]  meta_wdata,
  input  logic [27:0]  meta_rdata
);

  typedef enum logic [2:0] {
    FRONT_EMPTY,
    FRONT_ASSOCIATE,
    FRONT_WAIT,
    FRONT_HOLD,
    FRONT_SWEEP
  } front_state_t;

  typedef enum logic [3:0] {
    CONV_EMPTY,
    CONV_START,
    CONV_RUN,
    CONV_FIRST_LOW,
    CONV_FIRST_HIGH,
    CONV_READ,
    CONV_LOAD_LOW,
    CONV_ADD_LOW,
    CONV_LOAD_HIGH,
    CONV_ADD_HIGH,
    CONV_WRITE_HIGH
  } conv_state_t;

  typedef enum logic [3:0] {
    SWEEP_IDLE,
    SWEEP_READ,
    SWEEP_FLAGS,
    SWEEP_META,
    SWEEP_VELOCITY,
    SWEEP_POSITION,
    SWEEP_TEST,
    SWEEP_WRITE,
    SWEEP_OFFER,
    SWEEP_LOAD_LOW,
    SWEEP_STREAM_LOW,
    SWEEP_LOAD_HIGH,
    SWEEP_STREAM_HIGH,
    SWEEP_DRAIN
  } sweep_state_t;

  front_state_t front_state;
  conv_state_t  conv_state;
  sweep_state_t sweep_state;

  // FRONT: ONE EVENT, ASSOCIATED OR WAITING FOR ITS SWEEP
  logic        front_take;
  logic        front_drop;
  logic        front_handover;
  logic        sweep_start;
  logic        sweep_done;
  logic [15:0] front_frame;
  logic [13:0] front_x;
  logic [13:0] front_y;
  logic        front_buf;
  logic [5:0]  front_slot;
  logic        front_new;

  assign ev_ready = rst_n & (front_state == FRONT_EMPTY);
  assign front_take = ev_valid & ev_ready;
  assign front_drop = (front_state == FRONT_WAIT) & result_valid & result_drop;
  assign front_handover = (front_state == FRONT_HOLD) & (conv_state == CONV_EMPTY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_state <= FRONT_EMPTY;
    end else begin
      case (front_state)
        FRONT_EMPTY:
          if (front_take & ev_kind)
            front_state <= FRONT_SWEEP;
          else if (front_take)
            front_state <= FRONT_ASSOCIATE;
        FRONT_ASSOCIATE:
          if (blob_ready)
            front_state <= FRONT_WAIT;
        FRONT_WAIT:
          if (front_drop)
            front_state <= FRONT_EMPTY;
          else if (result_valid)
            front_state <= FRONT_HOLD;
        FRONT_HOLD:
          if (front_handover)
            front_state <= FRONT_EMPTY;
        FRONT_SWEEP:
          if (sweep_done)
            front_state <= FRONT_EMPTY;
        default:
          front_state <= FRONT_EMPTY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (front_take) begin
      front_frame <= ev_frame;
      front_x <= ev_x;
      front_y <= ev_y;
      front_buf <= ev_buf;
    end
    if ((front_state == FRONT_WAIT) & result_valid) begin
      front_slot <= result_slot;
      front_new <= result_new;
    end
  end

  assign blob_valid = front_state == FRONT_ASSOCIATE;
  assign blob_x = front_x;
  assign blob_y = front_y;
  assign blob_gate = gate;

  // CONVOLUTION JOB AND EMBEDDING SUM
  logic       conv_release;
  logic [5:0] conv_slot;
  logic       conv_first;
  logic       conv_buf;
  logic [5:0] count_held;

  assign patch_start = (conv_state == CONV_START) & ~busy;
  assign patch_sel = conv_buf;
  assign conv_release = (conv_state == CONV_RUN) & embed_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conv_state <= CONV_EMPTY;
    end else begin
      case (conv_state)
        CONV_EMPTY:
          if (front_handover)
            conv_state <= CONV_START;
        CONV_START:
          if (!busy)
            conv_state <= CONV_RUN;
        CONV_RUN:
          if (embed_valid & conv_first)
            conv_state <= CONV_FIRST_LOW;
          else if (embed_valid)
            conv_state <= CONV_READ;
        CONV_FIRST_LOW:
          conv_state <= CONV_FIRST_HIGH;
        CONV_FIRST_HIGH:
          conv_state <= CONV_WRITE_HIGH;
        CONV_READ:
          conv_state <= CONV_LOAD_LOW;
        CONV_LOAD_LOW:
          conv_state <= CONV_ADD_LOW;
        CONV_ADD_LOW:
          if (count_held == 6'd63)
            conv_state <= CONV_EMPTY;
          else
            conv_state <= CONV_LOAD_HIGH;
        CONV_LOAD_HIGH:
          conv_state <= CONV_ADD_HIGH;
        CONV_ADD_HIGH:
          conv_state <= CONV_WRITE_HIGH;
        CONV_WRITE_HIGH:
          conv_state <= CONV_EMPTY;
        default:
          conv_state <= CONV_EMPTY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (front_handover) begin
      conv_slot <= front_slot;
      conv_first <= front_new;
      conv_buf <= front_buf;
    end
  end

  // SWEEP SEQUENCE
  logic               sweep_active;
  logic               sweep_next;
  logic               sweep_exit_taken;
  logic [3:0]         stream_count;
  logic [13:0]        exit_line;
  logic signed [14:0] difference_x;
  logic signed [14:0] difference_y;
  logic signed [9:0]  velocity_x;
  logic signed [9:0]  velocity_y;
  logic [13:0]        position_x;
  logic [13:0]        position_y;
  logic [1:0]         misses_next;
  logic               exits;
  logic               closes;
  logic               slot_active;

  assign sweep_active = sweep_state != SWEEP_IDLE;
  assign sweep_start = (front_state == FRONT_SWEEP) & (conv_state == CONV_EMPTY) & ~sweep_active;
  assign sweep_done = (sweep_state == SWEEP_DRAIN) & exit_idle;
  assign slot_active = slot_live | slot_reserved;
  assign sweep_exit_taken = (sweep_state == SWEEP_OFFER) & exit_ready;

  // Leave the slot once it is free, written without exit, or streamed out
  always_comb begin
    case (sweep_state)
      SWEEP_FLAGS:
        sweep_next = ~slot_active;
      SWEEP_WRITE:
        sweep_next = ~exits;
      SWEEP_STREAM_HIGH:
        sweep_next = stream_count == 4'd15;
      default:
        sweep_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_slot <= '0;
    end else begin
      if (sweep_start) begin
        sweep_state <= SWEEP_READ;
        sweep_slot <= '0;
      end else if (sweep_next) begin
        if (sweep_slot == 6'd63)
          sweep_state <= SWEEP_DRAIN;
        else
          sweep_state <= SWEEP_READ;
        sweep_slot <= sweep_slot + 6'd1;
      end else begin
        case (sweep_state)
          SWEEP_READ:
            sweep_state <= SWEEP_FLAGS;
          SWEEP_FLAGS:
            sweep_state <= SWEEP_META;
          SWEEP_META:
            sweep_state <= SWEEP_VELOCITY;
          SWEEP_VELOCITY:
            sweep_state <= SWEEP_POSITION;
          SWEEP_POSITION:
            sweep_state <= SWEEP_TEST;
          SWEEP_TEST:
            sweep_state <= SWEEP_WRITE;
          SWEEP_WRITE:
            sweep_state <= SWEEP_OFFER;
          SWEEP_OFFER:
            if (exit_ready)
              sweep_state <= SWEEP_LOAD_LOW;
          SWEEP_LOAD_LOW:
            sweep_state <= SWEEP_STREAM_LOW;
          SWEEP_STREAM_LOW:
            if (stream_count == 4'd15)
              sweep_state <= SWEEP_LOAD_HIGH;
          SWEEP_LOAD_HIGH:
            sweep_state <= SWEEP_STREAM_HIGH;
          SWEEP_DRAIN:
            if (exit_idle)
              sweep_state <= SWEEP_IDLE;
          default:
            sweep_state <= sweep_state;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start)
      exit_line <= exit_y;
    if ((sweep_state == SWEEP_STREAM_LOW) | (sweep_state == SWEEP_STREAM_HIGH))
      stream_count <= stream_count + 4'd1;
    else
      stream_count <= 4'd0;
  end

  // SLOT ARITHMETIC
  logic signed [9:0]  held_velocity_x;
  logic signed [9:0]  held_velocity_y;
  logic [1:0]         held_misses;
  logic [27:0]        meta_word;

  assign held_velocity_x = meta_word[27:18];
  assign held_velocity_y = meta_word[17:8];
  assign count_held = meta_word[7:2];
  assign held_misses = meta_word[1:0];

  function automatic logic signed [9:0] smooth(input logic signed [9:0] velocity, input logic signed [14:0] difference);
    logic signed [13:0] total;
    total = 14'(velocity) + 14'(difference >>> 2);
    if (total > 14'sd511)
      return 10'sd511;
    else if (total < -14'sd512)
      return -10'sd512;
    else
      return total[9:0];
  endfunction

  function automatic logic [13:0] advance(input logic [13:0] base, input logic signed [9:0] velocity);
    logic signed [15:0] total;
    total = $signed({2'b00, base}) + 16'(velocity);
    if (total < 16'sd0)
      return 14'd0;
    else if (total > 16'sd16383)
      return 14'd16383;
    else
      return total[13:0];
  endfunction

  always_ff @(posedge clk) begin
    case (sweep_state)
      SWEEP_FLAGS: begin
        difference_x <= $signed({1'b0, slot_mx}) - $signed({1'b0, slot_px});
        difference_y <= $signed({1'b0, slot_my}) - $signed({1'b0, slot_py});
      end
      SWEEP_VELOCITY: begin
        velocity_x <= slot_claimed ? smooth(held_velocity_x, difference_x) : held_velocity_x;
        velocity_y <= slot_claimed ? smooth(held_velocity_y, difference_y) : held_velocity_y;
        misses_next <= slot_claimed ? 2'd0 : held_misses + 2'(slot_live);
      end
      SWEEP_POSITION: begin
        position_x <= slot_reserved ? slot_mx : advance(slot_claimed ? slot_mx : slot_px, velocity_x);
        position_y <= slot_reserved ? slot_my : advance(slot_claimed ? slot_my : slot_py, velocity_y);
      end
      SWEEP_TEST: begin
        exits <= slot_live & ~slot_reported & (slot_py < exit_line) & (position_y >= exit_line);
        closes <= misses_next == 2'd3;
      end
      default: begin
      end
    endcase
  end

  assign sweep_read = sweep_state == SWEEP_READ;
  assign sweep_write = sweep_state == SWEEP_WRITE;
  assign sweep_px = position_x;
  assign sweep_py = position_y;
  assign sweep_live = ~closes;
  assign sweep_reported = slot_reported | exits;

  // EXIT JOB
  assign exit_valid = sweep_state == SWEEP_OFFER;
  assign exit_slot = sweep_slot;
  assign exit_count = count_held;
  assign exit_pixel_x = position_x[13:2];
  assign exit_pixel_y = position_y[13:2];
  assign exit_frame = front_frame;

  // SUM WORD
  // One 256-bit register serves the read-modify-write of both sum memories
  // and the stream of sums to the exit classifier. Its select lines are
  // decoded a cycle ahead from the states that lead into each step, so that
  // they leave flops before fanning out to 256 bits.
  logic         sum_clock;
  logic [255:0] sum_word;
  logic         load_low;
  logic         load_high;
  logic         add_embed;
  logic         take_embed;
  logic         shift_out;
  logic         add_high;
  logic         conv_sum0_read;
  logic         conv_sum1_read;
  logic         sweep_sum0_read;
  logic         sweep_sum1_read;
  logic [127:0] embed_half;
  logic [255:0] sum_taken;
  logic [255:0] sum_added;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_low <= 1'b0;
      load_high <= 1'b0;
      add_embed <= 1'b0;
      take_embed <= 1'b0;
      add_high <= 1'b0;
      shift_out <= 1'b0;
    end else begin
      load_low <= conv_sum0_read | sweep_sum0_read;
      load_high <= conv_sum1_read | sweep_sum1_read;
      add_embed <= (conv_state == CONV_LOAD_LOW) | (conv_state == CONV_LOAD_HIGH);
      take_embed <= (conv_release & conv_first) | (conv_state == CONV_FIRST_LOW);
      add_high <= (conv_state == CONV_FIRST_LOW) | (conv_state == CONV_LOAD_HIGH);
      shift_out <= (sweep_state == SWEEP_LOAD_LOW) | (sweep_state == SWEEP_LOAD_HIGH)
                 | (((sweep_state == SWEEP_STREAM_LOW) | (sweep_state == SWEEP_STREAM_HIGH)) & (stream_count != 4'd15));
    end
  end

  assign sum_valid = shift_out;
  assign embed_half = add_high ? embed[255:128] : embed[127:0];

  // A first embedding is taken as it is, a later one saturates into the sum
  for (genvar j = 0; j < 16; j++) begin : lane
    logic [16:0] total;

    assign total = {1'b0, sum_word[16*j +: 16]} + {9'd0, embed_half[8*j +: 8]};
    assign sum_added[16*j +: 16] = total[16] ? 16'hFFFF : total[15:0];
    assign sum_taken[16*j +: 16] = {8'd0, embed_half[8*j +: 8]};
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .en(load_low | load_high | add_embed | take_embed | shift_out),
    .scan_en(scan_en),
    .gclk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (add_embed)
      sum_word <= sum_added;
    else if (load_low)
      sum_word <= sum0_rdata;
    else if (load_high)
      sum_word <= sum1_rdata;
    else if (take_embed)
      sum_word <= sum_taken;
    else
      sum_word <= {16'd0, sum_word[255:16]};
  end

  assign sum_value = sum_word[15:0];

  always_ff @(posedge clk) begin
    if ((conv_state == CONV_LOAD_LOW) | (sweep_state == SWEEP_META))
      meta_word <= meta_rdata;
  end

  // MEMORY PORTS
  logic [5:0] memory_slot;
  logic       conv_sum0_write;
  logic       conv_sum1_write;
  logic       conv_meta_read;
  logic       conv_meta_write;
  logic       sweep_meta_read;
  logic       sweep_meta_write;

  assign memory_slot = sweep_active ? sweep_slot : conv_slot;

  assign conv_sum0_read = conv_state == CONV_READ;
  assign conv_sum0_write = (conv_state == CONV_FIRST_HIGH) | (conv_state == CONV_LOAD_HIGH);
  assign conv_sum1_read = (conv_state == CONV_ADD_LOW) & (count_held != 6'd63);
  assign conv_sum1_write = conv_state == CONV_WRITE_HIGH;
  assign conv_meta_read = conv_state == CONV_READ;
  assign conv_meta_write = conv_state == CONV_WRITE_HIGH;

  assign sweep_sum0_read = sweep_exit_taken;
  assign sweep_sum1_read = (sweep_state == SWEEP_STREAM_LOW) & (stream_count == 4'd15);
  assign sweep_meta_read = (sweep_state == SWEEP_FLAGS) & slot_active;
  assign sweep_meta_write = (sweep_state == SWEEP_WRITE) & sweep_live;

  assign sum0_en = conv_sum0_read | conv_sum0_write | sweep_sum0_read;
  assign sum0_we = conv_sum0_write;
  assign sum0_addr = memory_slot;
  assign sum0_wdata = sum_word;

  assign sum1_en = conv_sum1_read | conv_sum1_write | sweep_sum1_read;
  assign sum1_we = conv_sum1_write;
  assign sum1_addr = memory_slot;
  assign sum1_wdata = sum_word;

  assign meta_en = conv_meta_read | conv_meta_write | sweep_meta_read | sweep_meta_write;
  assign meta_we = conv_meta_write | sweep_meta_write;
  assign meta_addr = memory_slot;

  // A first embedding starts the track at rest with one embedding and no miss
  always_comb begin
    if (sweep_active)
      meta_wdata = {velocity_x, velocity_y, count_held, misses_next};
    else if (conv_first)
      meta_wdata = {20'd0, 6'd1, 2'd0};
    else
      meta_wdata = {meta_word[27:8], count_held + 6'd1, held_misses};
  end

  // COUNTERS, RELEASES AND IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_release <= 2'b00;
      cnt_blob_dropped <= 1'b0;
      cnt_frame <= 1'b0;
    end else begin
      buf_release[0] <= (front_drop & ~front_buf) | (conv_release & ~conv_buf);
      buf_release[1] <= (front_drop & front_buf) | (conv_release & conv_buf);
      cnt_blob_dropped <= front_drop;
      cnt_frame <= sweep_done;
    end
  end

  assign idle = ~ev_valid & (front_state == FRONT_EMPTY) & (conv_state == CONV_EMPTY) & ~busy & exit_idle;

endmodule
