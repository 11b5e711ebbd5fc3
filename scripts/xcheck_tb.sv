`timescale 1ns/100fs

module xcheck_tb;

  localparam real CORE_HALF = 0.4715;   // 943 ps
  localparam real FAB_HALF = 1.25;      // 2.5 ns
  localparam int RESET_CYCLES = 4;      // minimum length of each reset
  localparam int CORE_CYCLES = 400;     // checked after the core release

  // CLOCKS AND RESETS
  // Every reset is held for exactly its minimum length from time zero, while
  // every flop is still unknown. The clocks start out of phase.
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic chain_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_checked = 1'b0;
  logic fab_checked = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(FAB_HALF) fab_clk = ~fab_clk;
  end

  // INPUTS
  logic         patch_valid = 1'b0;
  logic [127:0] patch_data = '0;
  logic         patch_last = 1'b0;
  logic         chain_in_valid = 1'b0;
  logic [63:0]  chain_in_data = '0;
  logic         chain_out_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;

  // OUTPUTS
  logic         patch_ready;
  logic         chain_in_ready;
  logic         chain_out_valid;
  logic [63:0]  chain_out_data;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  cromarty_mtc dut (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .chain_rst_n     (chain_rst_n),
    .patch_valid     (patch_valid),
    .patch_data      (patch_data),
    .patch_last      (patch_last),
    .patch_ready     (patch_ready),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_in_ready  (chain_in_ready),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chain_out_ready (chain_out_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // UNKNOWN OUTPUTS
  // Control outputs are checked at every falling edge of their clock from the
  // release of their reset on. Data outputs are checked only where they carry
  // a transfer: chain_out_data while chain_out_valid is high, and ahb_hrdata
  // in the cycle that completes a read with OKAY.
  int  failures = 0;
  int  records = 0;
  logic read_data_phase = 1'b0;
  string read_result = "none";

  task automatic report(input string port, input string value);
    if (failures < 20)
      $display("XCHECK FAIL %s is %s at %0.1f ns", port, value, $realtime);
    failures++;
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      if (^patch_ready === 1'bx)
        report("patch_ready", $sformatf("%b", patch_ready));
      if (^chain_in_ready === 1'bx)
        report("chain_in_ready", $sformatf("%b", chain_in_ready));
      if (^chain_out_valid === 1'bx)
        report("chain_out_valid", $sformatf("%b", chain_out_valid));
      if (chain_out_valid === 1'b1 && ^chain_out_data === 1'bx)
        report("chain_out_data", $sformatf("%h", chain_out_data));
      if (^scan_out === 1'bx)
        report("scan_out", $sformatf("%h", scan_out));
      if (chain_out_valid === 1'b1)
        records++;
    end
  end

  always @(negedge fab_clk) begin
    if (fab_checked) begin
      if (^ahb_hreadyout === 1'bx)
        report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if (^ahb_hresp === 1'bx)
        report("ahb_hresp", $sformatf("%b", ahb_hresp));
      if (read_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ^ahb_hrdata === 1'bx)
        report("ahb_hrdata", $sformatf("%h", ahb_hrdata));
    end
  end

  // RESET SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    chain_rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;
    fab_checked = 1'b1;
  end

  // RESULT CHAIN RECORD
  // One record passes west to east, so chain_out_data is seen qualified.
  initial begin
    wait (core_checked);
    repeat (8) @(posedge core_clk);
    #0.1;
    chain_in_valid = 1'b1;
    chain_in_data = 64'hC0DE_0000_1234_5678;
    do @(posedge core_clk); while (chain_in_ready !== 1'b1);
    #0.1;
    chain_in_valid = 1'b0;
  end

  // AHB READ OF ID
  // One read once the crossing link has had time to rise, so ahb_hrdata is
  // seen qualified.
  initial begin
    wait (fab_checked);
    repeat (40) @(posedge fab_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'h0000;
    @(posedge fab_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    read_data_phase = 1'b1;
    @(negedge fab_clk);
    for (int wait_cycles = 0; wait_cycles < 64 && ahb_hreadyout !== 1'b1; wait_cycles++)
      @(negedge fab_clk);
    if (ahb_hreadyout !== 1'b1)
      read_result = "without response";
    else if (ahb_hresp === 1'b0)
      read_result = $sformatf("OKAY %h", ahb_hrdata);
    else
      read_result = "ERROR";
    #0.1;
    read_data_phase = 1'b0;
  end

  initial begin
    wait (core_checked);
    repeat (CORE_CYCLES) @(posedge core_clk);
    if (read_result == "none" || read_result == "without response")
      report("the ID read", read_result);
    if (failures == 0)
      $display("XCHECK PASS records %0d read %s", records, read_result);
    else
      $display("XCHECK FAIL %0d unknown samples", failures);
    $display("XCHECK END");
    $finish;
  end

endmodule
