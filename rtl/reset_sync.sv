// Reset synchronizer whose output enters and leaves reset at clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic aligned1;
  logic aligned2;

  // These two are the only flops with an asynchronous clear, and they stay out of scan.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // ASSERTION ALIGNMENT
  // stage2 falls between clock edges, so flops fed from it directly could enter
  // reset one edge apart. Two plain flops retime the fall to an edge, and every
  // synchronous flop of the domain then sees reset from the same edge.
  always_ff @(posedge clk) begin
    aligned1 <= stage2;
    aligned2 <= aligned1;
  end

  // TEST BYPASS
  assign rst_sync_n = test_mode ? rst_n : aligned2;

endmodule
