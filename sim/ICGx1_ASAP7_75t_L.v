// Simulation model of the kit's ICGx1_ASAP7_75t_L integrated clock gate.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // LATCH, TRANSPARENT WHILE CLK IS LOW
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
