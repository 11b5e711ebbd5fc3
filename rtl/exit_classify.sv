// Classification of an exiting track and the local record queue.
module exit_classify (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         exit_valid,
  output logic         exit_ready,
  input  logic [5:0]   exit_slot,
  input  logic [5:0]   exit_count,
  input  logic [11:0]  exit_pixel_x,
  input  logic [11:0]  exit_pixel_y,
  input  logic [15:0]  exit_frame,
  input  logic         sum_valid,
  input  logic [15:0]  sum_value,
  output logic         exit_idle,

  output logic         head_start,
  output logic [255:0] head_in,
  input  logic         busy,
  input  logic         head_valid,
  input  logic [3:0]   head_class,
  input  logic [7:0]   head_score,

  input  logic [2:0]   camera,
  output logic         local_valid,
  output logic [63:0]  local_data,
  input  logic         local_ready,
  output logic         cnt_record
);

  typedef enum logic [1:0] {
    CLASSIFY_IDLE,
    CLASSIFY_SCALE,
    CLASSIFY_LAUNCH,
    CLASSIFY_HEAD
  } classify_state_t;

  classify_state_t state;

  // RECIPROCAL TABLE
  // R[n] = floor((2^15 + floor(n/2)) / n), and R[0] is never used.
  function automatic logic [15:0] reciprocal(input int count);
    if (count == 0)
      return 16'd0;
    else
      return 16'((32768 + count / 2) / count);
  endfunction

  logic [15:0] reciprocal_table [64];

  for (genvar n = 0; n < 64; n++) begin : table_entry
    assign reciprocal_table[n] = reciprocal(n);
  end

  // JOB
  logic        exit_take;
  logic        queue_full;
  logic        record_push;
  logic [5:0]  job_slot;
  logic [11:0] job_pixel_x;
  logic [11:0] job_pixel_y;
  logic [15:0] job_frame;
  logic [15:0] scale;
  logic [5:0]  shifted;                           // head inputs formed so far
  logic        last_input;

  assign exit_ready = rst_n & (state == CLASSIFY_IDLE) & ~queue_full;
  assign exit_take = exit_valid & exit_ready;
  assign exit_idle = state == CLASSIFY_IDLE;
  assign head_start = (state == CLASSIFY_LAUNCH) & ~busy;
  assign record_push = (state == CLASSIFY_HEAD) & head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLASSIFY_IDLE;
    end else begin
      case (state)
        CLASSIFY_IDLE:
          if (exit_take)
            state <= CLASSIFY_SCALE;
        CLASSIFY_SCALE:
          if (last_input)
            state <= CLASSIFY_LAUNCH;
        CLASSIFY_LAUNCH:
          if (!busy)
            state <= CLASSIFY_HEAD;
        CLASSIFY_HEAD:
          if (head_valid)
            state <= CLASSIFY_IDLE;
        default:
          state <= CLASSIFY_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (exit_take) begin
      job_slot <= exit_slot;
      job_pixel_x <= exit_pixel_x;
      job_pixel_y <= exit_pixel_y;
      job_frame <= exit_frame;
      scale <= reciprocal_table[exit_count];
    end
  end

  // SCALING PIPELINE
  // h[j] = min(127, (S[j] x R[n] + 2^14) >> 15), with the product split
  // into four 16 x 4 parts in the first stage and summed in the second.
  logic        sample_valid;
  logic [15:0] sample;
  logic        product_valid;
  logic [19:0] product [4];
  logic [31:0] rounded;
  logic [7:0]  head_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      sample_valid <= sum_valid;
      product_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid)
      sample <= sum_value;
    if (sample_valid) begin
      for (int k = 0; k < 4; k++) begin
        product[k] <= sample * scale[4*k +: 4];
      end
    end
  end

  assign rounded = 32'(product[0]) + (32'(product[1]) << 4) + (32'(product[2]) << 8) + (32'(product[3]) << 12) + 32'd16384;
  assign head_byte = (|rounded[31:22]) ? 8'd127 : {1'b0, rounded[21:15]};
  assign last_input = product_valid & (shifted == 6'd31);

  always_ff @(posedge clk) begin
    if (exit_take)
      shifted <= 6'd0;
    else if (product_valid)
      shifted <= shifted + 6'd1;
  end

  // HEAD INPUT, FILLED FROM THE TOP SO THAT h[0] ENDS IN BITS 7:0
  logic head_clock;

  clock_gate u_head_gate (
    .clk(clk),
    .en(product_valid),
    .scan_en(scan_en),
    .gclk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_in <= {head_byte, head_in[255:8]};
  end

  // RECORD QUEUE
  // Entry 0 is the head, so local_data comes straight from flops. A pop
  // shifts every entry down by one, and a push fills the first empty entry.
  logic [63:0] record;
  logic [63:0] entry [5];
  logic [2:0]  occupancy;
  logic [2:0]  fill;
  logic        record_pop;

  assign record = {camera, job_slot, head_class, head_score, job_pixel_x, job_pixel_y, job_frame, 3'b000};
  assign queue_full = occupancy == 3'd4;
  assign local_valid = occupancy != 3'd0;
  assign local_data = entry[0];
  assign record_pop = local_valid & local_ready;
  assign fill = record_pop ? occupancy - 3'd1 : occupancy;
  assign entry[4] = record;

  for (genvar i = 0; i < 4; i++) begin : queue_entry
    logic        entry_clock;
    logic        take_record;
    logic [63:0] held;

    assign take_record = record_push & (fill == 3'(i));

    clock_gate u_entry_gate (
      .clk(clk),
      .en(record_pop | take_record),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held <= take_record ? record : entry[i+1];
    end

    assign entry[i] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
      cnt_record <= 1'b0;
    end else begin
      occupancy <= occupancy + 3'(record_push) - 3'(record_pop);
      cnt_record <= record_push;
    end
  end

endmodule
