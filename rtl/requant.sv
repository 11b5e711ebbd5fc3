// Requantization pipeline taking one accumulator a cycle to a saturated INT8 result and its unsaturated value.
module requant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_value,
  input  logic [15:0] in_scale,
  input  logic [4:0]  in_shift,
  input  logic        in_relu,
  output logic        out_valid,
  output logic [7:0]  out_value,
  output logic [47:0] out_rounded
);

  // Every stage holds at most one two-operand adder or one shifter.

  // VALUE MULTIPLES
  logic               valid_0;
  logic signed [31:0] value_0;
  logic signed [33:0] triple_0;
  logic signed [32:0] minus_0;
  logic [15:0]        scale_0;
  logic [4:0]         shift_0;
  logic               relu_0;
  logic               negative_0;                  // the product is below zero

  always_ff @(posedge clk) begin
    value_0 <= in_value;
    triple_0 <= 34'($signed(in_value)) + (34'($signed(in_value)) <<< 1);
    minus_0 <= -33'($signed(in_value));
    scale_0 <= in_scale;
    shift_0 <= in_shift;
    relu_0 <= in_relu;
    negative_0 <= (in_value[31] ^ in_scale[15]) & (in_value != 32'd0) & (in_scale != 16'd0);
  end

  // NIBBLE PRODUCTS
  // Each scale nibble selects two multiples of the value, the lower from
  // 0, v, 2v, 3v and the upper, four times heavier, from the same set or,
  // for the signed top nibble, from 0, v, -2v, -v.
  logic               valid_1;
  logic signed [35:0] nibble_1 [4];
  logic [4:0]         shift_1;
  logic               relu_1;
  logic               negative_1;
  logic signed [35:0] multiple [4];
  logic signed [35:0] top_multiple [4];

  assign multiple[0] = 36'sd0;
  assign multiple[1] = 36'(value_0);
  assign multiple[2] = 36'(value_0) <<< 1;
  assign multiple[3] = 36'(triple_0);
  assign top_multiple[0] = 36'sd0;
  assign top_multiple[1] = 36'(value_0);
  assign top_multiple[2] = 36'(minus_0) <<< 1;
  assign top_multiple[3] = 36'(minus_0);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      nibble_1[k] <= multiple[scale_0[4*k +: 2]] + (multiple[scale_0[4*k+2 +: 2]] <<< 2);
    end
    nibble_1[3] <= multiple[scale_0[13:12]] + (top_multiple[scale_0[15:14]] <<< 2);
    shift_1 <= shift_0;
    relu_1 <= relu_0;
    negative_1 <= negative_0;
  end

  // BYTE PRODUCTS
  logic               valid_2;
  logic signed [40:0] low_2;
  logic signed [40:0] high_2;
  logic [4:0]         shift_2;
  logic               relu_2;
  logic               negative_2;

  always_ff @(posedge clk) begin
    low_2 <= 41'(nibble_1[0]) + (41'(nibble_1[1]) <<< 4);
    high_2 <= 41'(nibble_1[2]) + (41'(nibble_1[3]) <<< 4);
    shift_2 <= shift_1;
    relu_2 <= relu_1;
    negative_2 <= negative_1;
  end

  // PRODUCT
  logic               valid_3;
  logic signed [47:0] product_3;
  logic [4:0]         shift_3;
  logic               relu_3;
  logic               negative_3;

  always_ff @(posedge clk) begin
    product_3 <= 48'(low_2) + (48'(high_2) <<< 8);
    shift_3 <= shift_2;
    relu_3 <= relu_2;
    negative_3 <= negative_2;
  end

  // SHIFT
  // t = floor(p / 2^(h-1)) keeps one fraction bit, and the result is
  // (t + c) >> 1 with c = 1 unless p is negative and t was exact, which
  // rounds half away from zero. For h = 0, t = 2p and c = 0. Only ten bits
  // of t are kept for the saturated result; the bits above are checked on p
  // against its sign. The head also takes r unsaturated, so without ReLU all
  // 49 bits of t are kept as well.
  logic               valid_4;
  logic [9:0]         fraction_4;
  logic signed [48:0] whole_4;
  logic               above_4;
  logic               below_4;
  logic               carry_4;
  logic               relu_4;
  logic [48:0]        twice;
  logic [38:0]        upper_mask;
  logic [46:0]        lower_mask;
  logic               exact;

  assign twice = {product_3, 1'b0};
  assign upper_mask = {39{1'b1}} << shift_3;
  assign lower_mask = ~({47{1'b1}} << shift_3) >> 1;
  assign exact = ~(|(product_3[46:0] & lower_mask));

  always_ff @(posedge clk) begin
    fraction_4 <= 10'($signed(twice) >>> shift_3);
    if (!relu_3)
      whole_4 <= $signed(twice) >>> shift_3;
    above_4 <= ~product_3[47] & (|(product_3[46:8] & upper_mask));
    below_4 <= product_3[47] & (|(~product_3[46:8] & upper_mask));
    carry_4 <= (shift_3 != 5'd0) & ~(negative_3 & exact);
    relu_4 <= relu_3;
  end

  // ROUNDING, SATURATION AND RELU
  logic signed [10:0] rounded;
  logic signed [9:0]  result;
  logic               result_negative;
  logic               result_high;
  logic               result_low;
  logic [7:0]         clamped;
  logic signed [48:0] whole_rounded;

  assign rounded = 11'($signed(fraction_4)) + 11'(carry_4);
  assign whole_rounded = whole_4 + $signed({48'd0, carry_4});
  assign result = 10'(rounded >>> 1);
  assign result_negative = below_4 | (~above_4 & result[9]);
  assign result_high = above_4 | (~below_4 & (result > 10'sd127));
  assign result_low = below_4 | (~above_4 & (result < -10'sd128));

  always_comb begin
    if (relu_4 && result_negative)
      clamped = 8'h00;
    else if (result_high)
      clamped = 8'h7f;
    else if (result_low)
      clamped = 8'h80;
    else
      clamped = result[7:0];
  end

  always_ff @(posedge clk) begin
    out_value <= clamped;
    if (!relu_4)
      out_rounded <= 48'(whole_rounded >>> 1);
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_0 <= in_valid;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      out_valid <= valid_4;
    end
  end

endmodule
