`timescale 1ns/1ps

module scan_sim_tb;

  localparam int CHAINS = 16;
  localparam int TAIL = 128;          // pattern bits checked at scan_out
  localparam int MAX_LENGTH = 8192;

  // SHIFT MODE
  // Both clocks run at the 10 ns shift period, fab_clk 3 ns behind core_clk,
  // so that a chain clocked from the wrong port shows up as a mismatch.
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         running = 1'b0;
  logic [15:0]  scan_in = 'x;      // unknown until each chain's first bit
  logic [15:0]  scan_out;

  always #5 core_clk = ~core_clk;

  initial begin
    #3;
    forever #5 fab_clk = ~fab_clk;
  end

  cromarty_mtc dut (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (1'b1),
    .fab_rst_n       (1'b1),
    .chain_rst_n     (1'b1),
    .patch_valid     (1'b0),
    .patch_data      (128'd0),
    .patch_last      (1'b0),
    .patch_ready     (),
    .chain_in_valid  (1'b0),
    .chain_in_data   (64'd0),
    .chain_in_ready  (),
    .chain_out_valid (),
    .chain_out_data  (),
    .chain_out_ready (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (16'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hrdata      (),
    .ahb_hresp       (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHAIN TABLE
  // Three words a chain from the tracer: length, inversion parity, clock
  // (0 core_clk, 1 fab_clk).
  // Chains outside the +lanes mask are left unknown and unchecked, so that
  // several simulations can share the chains.
  logic [31:0]       chain_table [0:3*CHAINS-1];
  logic [CHAINS-1:0] lanes;
  logic [CHAINS-1:0] done = '0;
  string             table_file;

  initial begin
    if (!$value$plusargs("chains=%s", table_file) || !$value$plusargs("lanes=%h", lanes)) begin
      $display("SCAN FAIL no +chains table or +lanes mask");
      $finish;
    end
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_table[3*chain] === 'x || chain_table[3*chain] == 0 || chain_table[3*chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d has no usable length in the table", chain);
        $finish;
      end
    end
    running = 1'b1;
  end

  // ONE SHIFTER A CHAIN
  // At each falling edge of its clock a chain's scan_out is sampled, then the
  // next pattern bit is driven. Bit k must leave the chain after exactly
  // length rising edges, inverted when the path inverts an odd number of
  // times. Before that the output must still be unknown, since the chain
  // starts unknown.
  genvar lane;
  generate
    for (lane = 0; lane < CHAINS; lane++) begin : shifter
      logic       clock;
      logic       pattern [0:MAX_LENGTH+TAIL-1];
      logic [31:0] lfsr;
      int         cycle = 0;
      int         errors = 0;
      int         length;
      logic       parity;

      assign clock = chain_table[3*lane+2][0] ? fab_clk : core_clk;

      initial begin
        wait (running);
        length = chain_table[3*lane];
        parity = chain_table[3*lane+1][0];
        lfsr = 32'h1D87_2B41 ^ (lane * 32'h9E37_79B9);
        for (int bit_index = 0; bit_index < length + TAIL; bit_index++) begin
          pattern[bit_index] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end
      end

      always @(negedge clock) begin
        if (running && !lanes[lane]) begin
          done[lane] = 1'b1;
        end else if (running && !done[lane]) begin
          if (cycle < length) begin
            if (scan_out[lane] !== 1'bx && errors == 0) begin
              $display("SCAN FAIL chain %0d known value %b at cycle %0d, before its length %0d", lane, scan_out[lane], cycle, length);
              errors = errors + 1;
            end
          end else if (scan_out[lane] !== (pattern[cycle-length] ^ parity)) begin
            if (errors == 0)
              $display("SCAN FAIL chain %0d cycle %0d expected %b got %b", lane, cycle, pattern[cycle-length] ^ parity, scan_out[lane]);
            errors = errors + 1;
          end

          if (cycle == length + TAIL - 1) begin
            if (errors == 0)
              $display("SCAN PASS chain %0d length %0d bits %0d", lane, length, TAIL);
            else
              $display("SCAN FAIL chain %0d length %0d mismatches %0d", lane, length, errors);
            done[lane] = 1'b1;
          end else begin
            scan_in[lane] = pattern[cycle];
            cycle = cycle + 1;
          end
        end
      end
    end
  endgenerate

  initial begin
    wait (running && &done);
    $display("SCAN END");
    $finish;
  end

endmodule
