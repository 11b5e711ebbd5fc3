// Result chain pass-through with a west skid buffer, an east queue and an east output register.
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

  localparam int EAST_DEPTH = 4;

  logic [63:0] slot_q [2];
  logic        write_slot_q;
  logic        read_slot_q;
  logic [1:0]  count_q;
  logic        in_ready_q;
  logic [2:0]  credit_q;

  logic [63:0] east_q [EAST_DEPTH];
  logic [1:0]  east_write_q;
  logic [1:0]  east_read_q;
  logic [2:0]  east_count_q;
  logic        freed_q;
  logic        out_valid_q;
  logic [63:0] out_data_q;

  logic        push;
  logic        send;
  logic [1:0]  count_d;
  logic        east_ready;
  logic        pop;
  logic        out_load;
  logic        local_take;
  logic [63:0] next_data;

  // WEST SKID BUFFER
  // The free slot named by write_slot_q takes the input every cycle, so the data
  // path from the port has no enable, and chain_in_valid only moves the pointer.
  // The skid buffer sends to the east queue on credits, so chain_in_ready never
  // waits on chain_out_ready, which arrives at the far edge of the block.
  assign push = chain_in_valid & in_ready_q;
  assign send = (count_q != 2'd0) & (credit_q != 3'd0);
  assign count_d = count_q + {1'b0, push} - {1'b0, send};

  // Fault case: count_q has lost its reset, so it and chain_in_ready stay unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      in_ready_q <= 1'b0;
      credit_q <= 3'(EAST_DEPTH);
    end else begin
      write_slot_q <= write_slot_q ^ push;
      read_slot_q <= read_slot_q ^ send;
      in_ready_q <= (count_d != 2'd2);
      credit_q <= credit_q - {2'b00, send} + {2'b00, freed_q};
    end
  end

  always_ff @(posedge clk) begin
    count_q <= count_d;
  end

  always_ff @(posedge clk) begin
    if (in_ready_q) begin
      slot_q[write_slot_q] <= chain_in_data;
    end
  end

  assign chain_in_ready = in_ready_q;

  // EAST QUEUE
  // Each entry popped returns one credit to the west a cycle later.
  assign east_ready = (east_count_q != 3'd0);
  assign out_load = ~out_valid_q | chain_out_ready;
  assign pop = out_load & east_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_write_q <= 2'd0;
      east_read_q <= 2'd0;
      east_count_q <= 3'd0;
      freed_q <= 1'b0;
    end else begin
      east_write_q <= east_write_q + {1'b0, send};
      east_read_q <= east_read_q + {1'b0, pop};
      east_count_q <= east_count_q + {2'b00, send} - {2'b00, pop};
      freed_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      east_q[east_write_q] <= slot_q[read_slot_q];
    end
  end

  // LOCAL RECORDS
  // A local record is taken only into an empty output register behind an empty
  // east queue, so local_ready never depends on chain_out_ready and passing
  // records that have reached the east end go first.
  assign local_ready = rst_n & ~out_valid_q & ~east_ready;
  assign local_take = local_valid & local_ready;

  // EAST OUTPUT REGISTER
  // chain_out_ready reaches only out_load, which enables this register and pops
  // the east queue.
  assign next_data = east_ready ? east_q[east_read_q] : local_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= east_ready | local_take;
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
