// One MAC lane: INT8 by INT8 product, INT32 accumulator and a shadow register drained toward requant.
module mac_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        mac_enable,          // a tap is in the operand, product or accumulate stage
  input  logic [7:0]  weight_low,          // byte of the u_weight_ram0 row
  input  logic [7:0]  weight_high,         // byte of the u_weight_ram1 row
  input  logic        weight_select,
  input  logic [7:0]  activation,
  input  logic        first,               // product stage holds the first tap of a pixel
  input  logic        last,                // product stage holds the last tap of a pixel
  input  logic        shadow_load,         // accumulate stage holds the last tap of a pixel
  input  logic        shadow_shift,
  input  logic [31:0] shadow_in,
  output logic [31:0] shadow_out
);

  // MULTIPLY AND ACCUMULATE
  // The operands and the stage flags are registered in the lane, so the
  // broadcast nets end at one flop each and the multiply and the adder see
  // only local loads.
  logic               mac_clock;
  logic signed [7:0]  weight;
  logic signed [7:0]  operand;
  logic signed [15:0] product;
  logic               accumulate_first;
  logic               accumulate_last;
  logic signed [31:0] accumulator;
  logic signed [31:0] sum;

  clock_gate u_mac_gate (
    .clk     (clk),
    .en      (mac_enable),
    .scan_en (scan_en),
    .gclk    (mac_clock)
  );

  assign sum = (accumulate_first ? 32'sd0 : accumulator) + 32'(product);

  always_ff @(posedge mac_clock) begin
    weight <= weight_select ? weight_high : weight_low;
    operand <= activation;
    product <= weight * operand;
    accumulate_first <= first;
    accumulate_last <= last;
    accumulator <= sum;
  end

  // SHADOW REGISTER
  logic shadow_clock;

  clock_gate u_shadow_gate (
    .clk     (clk),
    .en      (shadow_load | shadow_shift),
    .scan_en (scan_en),
    .gclk    (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    shadow_out <= accumulate_last ? sum : shadow_in;
  end

endmodule
