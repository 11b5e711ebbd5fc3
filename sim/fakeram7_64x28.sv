// Simulation model of the fakeram7_64x28 SRAM macro with a plain write.
module fakeram7_64x28 (
  output reg  [27:0] rd_out,
  input       [5:0] addr_in,
  input             we_in,
  input       [27:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [27:0] mem [0:63];

  integer word;

  // Read before write, so a read meeting a write returns the old word. The read
  // data is unknown after a cycle with ce_in low, as on the macro.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 64; word = word + 1)
          mem[word] <= {28{1'bx}};
        rd_out <= {28{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
        if (we_in)
          mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {28{1'bx}};
    end
  end

endmodule
