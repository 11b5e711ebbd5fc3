// Result chain pass-through with a west skid buffer and an east output register.
module result_chain (
  input  logic        clk,
  input  logic        rst_n,

  // WEST
  input  logic        chain_in_valid,
  input  logic [63:0] chain_in_data,
  output logic        chain_in_ready,

  // EAST
  output logic        chain_out_valid,
  output logic [63:0] chain_out_data,
  input  logic        chain_out_ready,

  // LOCAL RECORDS
  input  logic        local_valid,
  input  logic [63:0] local_data,
  output logic        local_ready
);

  logic [63:0] slot_q [2];
  logic        write_slot_q;
  logic        read_slot_q;
  logic [1:0]  count_q;
  logic        in_ready_q;
  logic        out_valid_q;
  logic [63:0] out_data_q;

  logic        push;
  logic        pop;
  logic        passing;
  logic        out_load;
  logic        local_take;
  logic [1:0]  count_d;
  logic [63:0] next_data;

  // SKID BUFFER
  // The free slot named by write_slot_q takes the input every cycle, so the data
  // path from the port has no enable, and chain_in_valid only moves the pointer.
  assign push = chain_in_valid & in_ready_q;
  assign passing = (count_q != 2'd0);
  assign pop = out_load & passing;
  assign count_d = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      count_q <= 2'd0;
      in_ready_q <= 1'b0;
    end else begin
      write_slot_q <= write_slot_q ^ push;
      read_slot_q <= read_slot_q ^ pop;
      count_q <= count_d;
      in_ready_q <= (count_d != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready_q) begin
      slot_q[write_slot_q] <= chain_in_data;
    end
  end

  assign chain_in_ready = in_ready_q;

  // LOCAL RECORDS
  // A local record is taken only into an empty output register behind an empty
  // skid buffer, so local_ready never depends on chain_out_ready.
  assign local_ready = rst_n & ~out_valid_q & ~passing;
  assign local_take = local_valid & local_ready;

  // EAST OUTPUT REGISTER
  // chain_out_ready reaches only out_load, which enables this register and pops
  // the skid buffer.
  assign out_load = ~out_valid_q | chain_out_ready;
  assign next_data = passing ? slot_q[read_slot_q] : local_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= passing | local_take;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= next_data;
    end
  end

  assign chain_out_valid = out_valid_q;
  assign chain_out_data = out_data_q;

endmodule
