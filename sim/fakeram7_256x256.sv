// Simulation model of the fakeram7_256x256 SRAM macro with a plain write.
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input       [7:0] addr_in,
  input             we_in,
  input       [255:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [255:0] mem [0:255];

  integer word;

  // Read before write, so a read meeting a write returns the old word. The read
  // data is unknown after a cycle with ce_in low, as on the macro.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {256{1'bx}};
        rd_out <= {256{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
        if (we_in)
          mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
