// Smallest distance among matching candidates, lowest index on ties, by comparing every pair at once.
module nearest_candidate #(
  parameter int COUNT = 8,
  parameter int WIDTH = 15
) (
  input  logic [COUNT-1:0]         match,
  input  logic [COUNT*WIDTH-1:0]   distance,
  output logic                     found,
  output logic [WIDTH-1:0]         nearest,
  output logic [$clog2(COUNT)-1:0] index
);

  // PAIRWISE ORDER
  // precedes[i][j] for i < j: candidate i goes ahead of candidate j. A candidate
  // without a match never goes ahead of one with a match, and two unmatched
  // candidates keep the later one ahead, so the order is total and exactly
  // one candidate wins.
  logic [COUNT-1:0] precedes [COUNT];
  logic [COUNT-1:0] wins;

  for (genvar i = 0; i < COUNT; i++) begin : row
    for (genvar j = 0; j < COUNT; j++) begin : column
      if (i < j) begin : later
        assign precedes[i][j] = match[i] & (~match[j] | (distance[WIDTH*i +: WIDTH] <= distance[WIDTH*j +: WIDTH]));
      end else begin : unused
        assign precedes[i][j] = 1'b0;
      end
    end
  end

  for (genvar i = 0; i < COUNT; i++) begin : winner
    logic [COUNT-1:0] ahead;

    for (genvar j = 0; j < COUNT; j++) begin : term
      if (i < j) begin : later
        assign ahead[j] = precedes[i][j];
      end else if (i > j) begin : earlier
        assign ahead[j] = ~precedes[j][i];
      end else begin : self
        assign ahead[j] = 1'b1;
      end
    end

    assign wins[i] = &ahead;
  end

  // ONE-HOT SELECT
  assign found = |match;

  always_comb begin
    nearest = '0;
    index = '0;
    for (int i = 0; i < COUNT; i++) begin
      nearest = nearest | (distance[WIDTH*i +: WIDTH] & {WIDTH{wins[i]}});
      index = index | ($clog2(COUNT))'(wins[i] ? i : 0);
    end
  end

endmodule
