// Self-checking bench of cromarty_mtc, driven by the case files of tests/cases.
// It runs under Verilator for sign-off and under Icarus Verilog in four states
// (make xbench), so every variable is declared before its first use and
// functions take inputs only.
module cromarty_mtc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // COMMANDS
  localparam int OP_WRITE = 'h01;
  localparam int OP_READ = 'h02;
  localparam int OP_LOAD = 'h03;
  localparam int OP_LOAD_RQ = 'h04;
  localparam int OP_SEND = 'h05;
  localparam int OP_WAIT_STREAM = 'h06;
  localparam int OP_WAIT_RECORDS = 'h07;
  localparam int OP_WAIT_IDLE = 'h08;
  localparam int OP_PASS = 'h09;
  localparam int OP_WAIT_PASS = 'h0A;
  localparam int OP_CYCLES = 'h0B;
  localparam int OP_RESET = 'h0C;
  localparam int OP_WAIT_RESET = 'h0D;
  localparam int OP_STREAM_MODE = 'h0E;
  localparam int OP_CHAIN_MODE = 'h0F;
  localparam int OP_SPECIAL = 'h10;
  localparam int OP_FIGURE_START = 'h11;
  localparam int OP_FIGURE_END = 'h12;
  localparam int OP_WAIT_BEATS = 'h13;
  localparam int OP_AHB_IDLE = 'h14;
  localparam int OP_AHB_NOREADY = 'h15;
  localparam int OP_CHECK_BEATS = 'h16;
  localparam int OP_WAIT_OUT_LOCAL = 'h17;
  localparam int OP_CHECK_FIRST = 'h18;
  localparam int OP_END = 'hFF;

  localparam int FLAG_PIPELINED = 1;
  localparam int FLAG_RETRY = 2;
  localparam int FLAG_ABORTABLE = 4;

  localparam int RESET_CORE = 1;
  localparam int RESET_FAB = 2;
  localparam int RESET_CHAIN = 4;

  localparam int SPECIAL_RESET_SWEEP = 1;
  localparam int SPECIAL_WRITE_CUT = 2;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_EITHER = 2;

  localparam int SECTION_PACKETS = 'h1000;
  localparam int SECTION_RECORDS = 'h2000;
  localparam int SECTION_PASSING = 'h3000;
  localparam int CASE_WORDS = 'h4000;
  localparam int PATCH_WORDS = 16 * 192;
  localparam int REGISTER_COUNT = 117;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_GATE = 16'h000C;
  localparam logic [15:0] REG_EXIT_Y = 16'h0010;
  localparam logic [15:0] REG_WDATA0 = 16'h0100;
  localparam logic [15:0] REG_WDATA7 = 16'h011C;
  localparam logic [15:0] REG_WADDR = 16'h0120;
  localparam logic [15:0] REG_RQ0 = 16'h0200;

  // CLOCKS
  real core_period = 0.943;
  real fab_period = 2.5;
  real fab_phase = 0.0;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  realtime core_rise_time = 0.0;
  realtime fab_rise_time = 0.0;
  longint core_cycle = 0;
  bit clocks_ready = 1'b0;

  // PORTS
  // Pins start high, so the first reset is a falling edge that clears the synchronizers at once.
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic chain_rst_n = 1'b1;
  logic patch_valid = 1'b0;
  logic [127:0] patch_data = '0;
  logic patch_last = 1'b0;
  wire patch_ready;
  logic chain_in_valid = 1'b0;
  logic [63:0] chain_in_data = '0;
  wire chain_in_ready;
  wire chain_out_valid;
  wire [63:0] chain_out_data;
  logic chain_out_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic hready_low = 1'b0;   // another slave stretching its data phase

  assign ahb_hready = ahb_hreadyout && !hready_low;

  cromarty_mtc dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .chain_rst_n(chain_rst_n),
    .patch_valid(patch_valid),
    .patch_data(patch_data),
    .patch_last(patch_last),
    .patch_ready(patch_ready),
    .chain_in_valid(chain_in_valid),
    .chain_in_data(chain_in_data),
    .chain_in_ready(chain_in_ready),
    .chain_out_valid(chain_out_valid),
    .chain_out_data(chain_out_data),
    .chain_out_ready(chain_out_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  logic [255:0] case_mem [0:CASE_WORDS-1];
  logic [127:0] patch_mem [0:PATCH_WORDS-1];
  logic [255:0] weight_mem [0:1023];
  logic [31:0] rq_mem [0:511];
  logic [95:0] register_mem [0:REGISTER_COUNT-1];
  string test_name = "";
  string case_dir = "tests/cases";
  int command_count = 0;
  int packet_count = 0;
  int record_count = 0;
  int passing_count = 0;
  int watchdog_us = 0;
  int pc = 0;

  // CHECKING
  int misses = 0;
  bit finished = 1'b0;

  // RANDOM NUMBERS
  int unsigned seed = 1;

  function automatic int unsigned next_random(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned stream_random = 32'h1234_5678;
  int unsigned chain_in_random = 32'h0BAD_CAFE;
  int unsigned chain_out_random = 32'h7EA5_1DE5;
  int unsigned reset_random = 32'h600D_F00D;

  // CLOCK GENERATION
  initial begin : core_clock
    realtime high;
    realtime low;
    wait (clocks_ready);
    high = $floor(core_period * 500.0) / 1000.0;
    low = core_period - high;
    forever begin
      #(low);
      core_rise_time = $realtime;
      core_cycle++;
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  initial begin : fab_clock
    wait (clocks_ready);
    #(fab_phase);
    forever begin
      #(fab_period / 2.0);
      fab_rise_time = $realtime;
      fab_clk = 1'b1;
      #(fab_period / 2.0);
      fab_clk = 1'b0;
    end
  end

  // RESET DOMAINS
  // With E the first rising edge at which a pin is low and R the first at which it is high
  // again, the domain is in reset from E + 2 to R + 3 and may take a transfer after R + 3.
  // A pin that falls on a clock edge can be seen one edge later, so the ports of such a
  // reset are checked from E + 4 and not from E + 3.
  bit core_seen = 1'b0;
  bit fab_seen = 1'b0;
  bit chain_seen = 1'b0;
  bit core_in_reset = 1'b0;
  bit fab_in_reset = 1'b0;
  bit chain_in_reset = 1'b0;
  int core_low = 0;      // edges with the pin low, up to the last edge
  int fab_low = 0;
  int chain_low = 0;
  int core_high = 0;     // edges with the pin high since it rose, up to the last edge
  int fab_high = 0;
  int chain_high = 0;
  int core_first_check = 3;
  int fab_first_check = 3;
  int chain_first_check = 3;
  bit reset_pending = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_seen <= 1'b1;
      core_in_reset <= 1'b1;
      core_low <= core_low < 1000 ? core_low + 1 : core_low;
      core_high <= 0;
    end else begin
      core_in_reset <= core_seen && core_high < 3;
      core_low <= 0;
      core_high <= core_high < 1000 ? core_high + 1 : core_high;
    end
    if (!chain_rst_n) begin
      chain_seen <= 1'b1;
      chain_in_reset <= 1'b1;
      chain_low <= chain_low < 1000 ? chain_low + 1 : chain_low;
      chain_high <= 0;
    end else begin
      chain_in_reset <= chain_seen && chain_high < 3;
      chain_low <= 0;
      chain_high <= chain_high < 1000 ? chain_high + 1 : chain_high;
    end
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_seen <= 1'b1;
      fab_in_reset <= 1'b1;
      fab_low <= fab_low < 1000 ? fab_low + 1 : fab_low;
      fab_high <= 0;
    end else begin
      fab_in_reset <= fab_seen && fab_high < 3;
      fab_low <= 0;
      fab_high <= fab_high < 1000 ? fab_high + 1 : fab_high;
    end
  end

  function automatic bit core_active();
    return core_rst_n && !core_in_reset;
  endfunction

  function automatic bit chain_active();
    return chain_rst_n && !chain_in_reset;
  endfunction

  function automatic bit fab_active();
    return fab_rst_n && !fab_in_reset;
  endfunction

  // Ports must show reset at this edge (read before the edge's updates).
  function automatic bit core_quiet();
    return core_seen && (core_rst_n ? core_high <= 3 : core_low >= core_first_check);
  endfunction

  function automatic bit chain_quiet();
    return chain_seen && (chain_rst_n ? chain_high <= 3 : chain_low >= chain_first_check);
  endfunction

  function automatic bit fab_quiet();
    return fab_seen && (fab_rst_n ? fab_high <= 3 : fab_low >= fab_first_check);
  endfunction

  // PORTS IN RESET
  always @(posedge core_clk) begin
    if (core_seen && core_active() && $isunknown(patch_ready))
      miss("patch_ready unknown");
    if (chain_seen && chain_active() && ($isunknown(chain_in_ready) || $isunknown(chain_out_valid)))
      miss($sformatf("chain_in_ready %b, chain_out_valid %b", chain_in_ready, chain_out_valid));
    if (core_quiet() && patch_ready)
      miss("patch_ready high during core reset");
    if (chain_quiet() && chain_in_ready)
      miss("chain_in_ready high during chain reset");
    if (chain_quiet() && chain_out_valid)
      miss("chain_out_valid high during chain reset");
  end

  // TRANSFERS OFFERED IN THE FIRST CYCLE AFTER A RESET
  // The edge after R + 3 is the first at which the domain may take a transfer.
  int core_first_offers = 0;
  int chain_first_offers = 0;
  int fab_first_offers = 0;

  always @(posedge core_clk) begin
    if (core_seen && core_rst_n && core_high == 4 && patch_valid)
      core_first_offers++;
    if (chain_seen && chain_rst_n && chain_high == 4 && chain_in_valid)
      chain_first_offers++;
  end

  always @(posedge fab_clk) begin
    if (fab_seen && fab_rst_n && fab_high == 4 && ahb_hsel && ahb_htrans[1] && ahb_hready)
      fab_first_offers++;
  end

  // OUTPUTS CHANGE ONLY AT THEIR CLOCK EDGE
  always @(patch_ready or chain_in_ready or chain_out_valid or chain_out_data) begin
    if (core_seen && chain_seen && $realtime != core_rise_time)
      miss($sformatf("core output changed %0.3f ns after the clock edge", $realtime - core_rise_time));
  end

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata) begin
    if (fab_seen && $realtime != fab_rise_time)
      miss($sformatf("AHB output changed %0.3f ns after the clock edge", $realtime - fab_rise_time));
  end


  // PATCH STREAM
  int stream_queue [$];
  int stream_packet = -1;
  int stream_beat = 0;
  int stream_length = 0;
  bit stream_taken = 1'b0;
  bit stream_started = 1'b0;
  int stream_gap = 0;
  longint beats_taken = 0;
  bit figure_armed = 1'b0;
  longint figure_start = 0;
  longint last_record_cycle = 0;
  realtime figure_start_ns = 0;
  realtime last_record_ns = 0;

  function automatic logic [127:0] stream_word(input int packet, input int beat);
    logic [255:0] entry;
    int length;
    int flip_beat;
    logic [127:0] word;
    entry = case_mem[SECTION_PACKETS + packet];
    length = int'(entry[111:96]);
    flip_beat = int'(entry[15:0]);
    if (beat == 0)
      word = entry[255:128];
    else if (beat == length - 1)
      word = {48'h0, entry[79:16], entry[127:112]};
    else
      word = patch_mem[int'(entry[95:88]) * 192 + (beat - 1) % 192];
    if (flip_beat != 0 && beat == flip_beat)
      word[entry[86:80]] = ~word[entry[86:80]];
    return word;
  endfunction

  function automatic void abort_stream();
    stream_queue.delete();
    stream_packet = -1;
    stream_started = 1'b0;
    stream_taken = 1'b0;
    patch_valid = 1'b0;
    patch_last = 1'b0;
    beats_taken = 0;
  endfunction

  always @(posedge core_clk) begin
    if (core_active() && stream_packet >= 0) begin
      if (patch_valid && patch_ready) begin
        stream_taken = 1'b1;
        beats_taken++;
        if (figure_armed && figure_start == 0) begin
          figure_start = core_cycle;
          figure_start_ns = $realtime;
        end
        stream_started = !patch_last;
      end else if (stream_started && !patch_ready) begin
        miss($sformatf("patch_ready low within packet %0d at beat %0d", stream_packet, stream_beat));
      end
    end
  end

  always @(negedge core_clk) begin
    if (!core_active()) begin
      patch_valid = 1'b0;
    end else begin
      if (stream_taken) begin
        stream_taken = 1'b0;
        patch_valid = 1'b0;
        if (stream_beat == stream_length - 1)
          stream_packet = -1;
        else
          stream_beat++;
      end
      if (stream_packet < 0 && stream_queue.size() > 0) begin
        stream_packet = stream_queue.pop_front();
        stream_beat = 0;
        stream_length = int'(case_mem[SECTION_PACKETS + stream_packet][111:96]);
      end
      if (stream_packet >= 0 && !patch_valid) begin
        stream_random = next_random(stream_random);
        if (int'(stream_random % 100) >= stream_gap) begin
          patch_valid = 1'b1;
          patch_data = stream_word(stream_packet, stream_beat);
          patch_last = stream_beat == stream_length - 1;
        end
      end
    end
  end

  function automatic bit stream_idle();
    return stream_queue.size() == 0 && stream_packet < 0;
  endfunction

  // RESULT CHAIN IN
  logic [63:0] pass_mem [0:4095];
  bit pass_optional [0:4095];
  int pass_queued = 0;
  int pass_sent = 0;
  int pass_next = 0;
  bit pass_taken = 1'b0;
  int chain_in_percent = 100;

  always @(posedge core_clk) begin
    if (chain_active() && chain_in_valid && chain_in_ready) begin
      pass_taken = 1'b1;
      pass_sent++;
    end
  end

  always @(negedge core_clk) begin
    if (!chain_active()) begin
      chain_in_valid = 1'b0;
    end else begin
      if (pass_taken) begin
        pass_taken = 1'b0;
        chain_in_valid = 1'b0;
      end
      if (!chain_in_valid && pass_sent < pass_queued) begin
        chain_in_random = next_random(chain_in_random);
        if (int'(chain_in_random % 100) < chain_in_percent) begin
          chain_in_valid = 1'b1;
          chain_in_data = pass_mem[pass_sent];
        end
      end
    end
  end

  // RESULT CHAIN OUT
  logic [63:0] record_mem [0:4095];
  int record_next = 0;
  int record_skips = 0;
  int chain_out_percent = 100;
  bit out_waiting = 1'b0;
  logic [63:0] out_held = '0;
  longint last_delivery = 0;

  function automatic void deliver(input logic [63:0] data);
    int k;
    last_delivery = core_cycle;
    // In a four-state simulator an unknown bit fails every comparison below as well.
    if ($isunknown(data))
      miss($sformatf("record with unknown bits delivered: %016h", data));
    if (data[2:0] != 3'b000) begin
      k = pass_next;
      while (k < pass_sent && pass_mem[k] != data && pass_optional[k])
        k++;
      if (k < pass_sent && pass_mem[k] == data)
        pass_next = k + 1;
      else
        miss($sformatf("passing record %016h delivered, expected %016h (index %0d)", data,
                       pass_mem[pass_next], pass_next));
    end else begin
      last_record_cycle = core_cycle;
      last_record_ns = $realtime;
      if (record_next < record_count && data == record_mem[record_next]) begin
        record_next++;
      end else if (record_skips > 0 && record_next + 1 < record_count && data == record_mem[record_next + 1]) begin
        record_skips--;
        record_next += 2;
      end else if (record_next < record_count) begin
        miss($sformatf("local record %0d: expected %016h, seen %016h", record_next, record_mem[record_next], data));
        record_next++;
      end else begin
        miss($sformatf("extra local record %016h", data));
      end
    end
  endfunction

  // A record that leaves in the first edges of a chain reset, before the reset acts, is delivered.
  // Before the first reset has acted the chain holds no defined record, so nothing is judged.
  bit chain_defined = 1'b0;

  always @(posedge core_clk) begin
    if (chain_seen && chain_active())
      chain_defined <= 1'b1;
    if (!chain_active()) begin
      out_waiting <= 1'b0;
      if (chain_defined && !chain_quiet() && chain_out_valid && chain_out_ready)
        deliver(chain_out_data);
    end else if (chain_seen) begin
      if (out_waiting && (!chain_out_valid || chain_out_data != out_held))
        miss($sformatf("chain_out changed without chain_out_ready: held %016h, now valid %b data %016h", out_held,
                       chain_out_valid, chain_out_data));
      if (chain_out_valid && chain_out_ready)
        deliver(chain_out_data);
      out_waiting <= chain_out_valid && !chain_out_ready;
      out_held <= chain_out_data;
    end
  end

  always @(negedge core_clk) begin
    chain_out_random = next_random(chain_out_random);
    chain_out_ready = int'(chain_out_random % 100) < chain_out_percent;
  end

  function automatic void chain_reset_losses();
    for (int k = pass_next; k < pass_sent; k++)
      pass_optional[k] = 1'b1;
    pass_taken = 1'b0;
    record_skips = 1;
  endfunction

  function automatic int pass_outstanding();
    int count;
    count = pass_queued - pass_sent;
    for (int k = pass_next; k < pass_sent; k++)
      if (!pass_optional[k])
        count++;
    return count;
  endfunction

  function automatic void miss(input string message);
    misses++;
    $display("%t BENCH MISS [%s command %0d]: %s", $realtime, test_name, pc, message);
    if (misses >= 20)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (misses == 0) begin
      $display("core cycles %0d, %0d local records and %0d passing records checked", core_cycle, record_next,
               pass_next);
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("state: core cycle %0d, beats %0d, stream queue %0d, local records %0d of %0d, passing %0d sent %0d of %0d",
             core_cycle, beats_taken, stream_queue.size(), record_next, record_count, pass_next, pass_sent, pass_queued);
    $display("BENCH FAIL: %0d misses in %s", misses, test_name);
    $error("testbench found %0d misses", misses);
    $finish;
  endfunction

  // AHB MASTER
  bit ahb_op_write [0:255];
  logic [15:0] ahb_op_address [0:255];
  logic [2:0] ahb_op_size [0:255];
  logic [31:0] ahb_op_wdata [0:255];
  int ahb_op_expect [0:255];
  logic [31:0] ahb_op_rdata [0:255];
  logic [31:0] ahb_op_mask [0:255];
  bit ahb_op_abortable [0:255];
  int ahb_op_response [0:255];
  logic [31:0] ahb_op_seen [0:255];
  bit bus_data_phase = 1'b0;

  function automatic void ahb_bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endfunction

  function automatic void ahb_address_phase(input int k);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ahb_op_address[k];
    ahb_hwrite = ahb_op_write[k];
    ahb_hsize = ahb_op_size[k];
  endfunction

  // Runs ahb_op 0 to count-1 back to back; an AHB ERROR must take two cycles.
  task automatic ahb_run(input int count);
    int issued;
    int done;
    int data_index;
    bit accepted;
    bit error_first;
    int waits;
    // Waiting on falling edges puts an access that waits out a fab reset into the
    // first cycle after it.
    @(negedge fab_clk);
    while (!fab_active())
      @(negedge fab_clk);
    issued = 0;
    done = 0;
    data_index = -1;
    error_first = 1'b0;
    waits = 0;
    ahb_address_phase(0);
    while (done < count) begin
      @(posedge fab_clk);
      if (!fab_active()) begin
        ahb_bus_idle();
        for (int k = done; k < count; k++) begin
          ahb_op_response[k] = -1;
          if (!ahb_op_abortable[k])
            miss($sformatf("fab reset cut access to %04h that the case needs", ahb_op_address[k]));
        end
        return;
      end
      accepted = 1'b0;
      if (data_index >= 0) begin
        if (ahb_hreadyout) begin
          ahb_op_response[data_index] = ahb_hresp ? RESP_ERROR : RESP_OKAY;
          ahb_op_seen[data_index] = ahb_hrdata;
          if (ahb_hresp && !error_first)
            miss($sformatf("one-cycle ERROR for %04h", ahb_op_address[data_index]));
          done++;
          data_index = -1;
          error_first = 1'b0;
          waits = 0;
        end else if (ahb_hresp) begin
          if (error_first)
            miss($sformatf("ERROR first cycle repeated for %04h", ahb_op_address[data_index]));
          error_first = 1'b1;
        end else begin
          if (error_first)
            miss($sformatf("hresp fell inside an ERROR for %04h", ahb_op_address[data_index]));
          waits++;
          if (waits > 2000) begin
            miss($sformatf("AHB access to %04h never completed", ahb_op_address[data_index]));
            ahb_bus_idle();
            return;
          end
        end
      end
      if (ahb_hready && ahb_hsel && ahb_htrans[1] && issued < count) begin
        data_index = issued;
        issued++;
        accepted = 1'b1;
      end
      @(negedge fab_clk);
      if (accepted)
        ahb_hwdata = ahb_op_wdata[data_index];
      if (issued < count)
        ahb_address_phase(issued);
      else
        ahb_bus_idle();
    end
  endtask

  function automatic void ahb_check(input int k);
    int response;
    response = ahb_op_response[k];
    if (response < 0)
      return;
    if (ahb_op_expect[k] != RESP_EITHER && response != ahb_op_expect[k])
      miss($sformatf("%s %04h size %0d: response %s, expected %s", ahb_op_write[k] ? "write" : "read",
                     ahb_op_address[k], ahb_op_size[k], response == RESP_ERROR ? "ERROR" : "OKAY",
                     ahb_op_expect[k] == RESP_ERROR ? "ERROR" : "OKAY"));
    else if (!ahb_op_write[k] && response == RESP_OKAY && $isunknown(ahb_op_seen[k] & ahb_op_mask[k]))
      miss($sformatf("read %04h: unknown bits under mask %08h, seen %08h", ahb_op_address[k], ahb_op_mask[k],
                     ahb_op_seen[k]));
    else if (!ahb_op_write[k] && response == RESP_OKAY && (ahb_op_seen[k] & ahb_op_mask[k]) != ahb_op_rdata[k])
      miss($sformatf("read %04h: expected %08h under mask %08h, seen %08h", ahb_op_address[k], ahb_op_rdata[k],
                     ahb_op_mask[k], ahb_op_seen[k]));
  endfunction

  function automatic void ahb_set(input int k, input bit write, input logic [15:0] address, input logic [31:0] data,
                                  input int expect_response, input logic [31:0] mask, input logic [2:0] size,
                                  input bit abortable);
    ahb_op_write[k] = write;
    ahb_op_address[k] = address;
    ahb_op_size[k] = size;
    ahb_op_wdata[k] = write ? data : 32'h0;
    ahb_op_rdata[k] = write ? 32'h0 : data;
    ahb_op_mask[k] = mask;
    ahb_op_expect[k] = expect_response;
    ahb_op_abortable[k] = abortable;
    ahb_op_response[k] = -1;
  endfunction

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input int expect_response = RESP_OKAY);
    ahb_set(0, 1'b1, address, data, expect_response, 32'h0, 3'b010, 1'b0);
    ahb_run(1);
    ahb_check(0);
  endtask

  task automatic ahb_read(input logic [15:0] address, input logic [31:0] data, input logic [31:0] mask = 32'hFFFF_FFFF);
    ahb_set(0, 1'b0, address, data, RESP_OKAY, mask, 3'b010, 1'b0);
    ahb_run(1);
    ahb_check(0);
  endtask

  task automatic ahb_read_value(input logic [15:0] address, output logic [31:0] data, output int response);
    ahb_set(0, 1'b0, address, 32'h0, RESP_EITHER, 32'h0, 3'b010, 1'b1);
    ahb_run(1);
    data = ahb_op_seen[0];
    response = ahb_op_response[0];
  endtask

  // Retries an access that the slave answers with ERROR while the core is not linked.
  task automatic ahb_retry(input bit write, input logic [15:0] address, input logic [31:0] data,
                           input logic [31:0] mask);
    int tries;
    tries = 0;
    forever begin
      ahb_set(0, write, address, data, RESP_EITHER, mask, 3'b010, 1'b0);
      ahb_run(1);
      if (ahb_op_response[0] == RESP_OKAY)
        break;
      tries++;
      if (tries > 200) begin
        miss($sformatf("access to %04h still answered ERROR after %0d tries", address, tries));
        return;
      end
      repeat (2) @(posedge fab_clk);
    end
    ahb_op_expect[0] = RESP_OKAY;
    ahb_check(0);
  endtask

  always @(posedge fab_clk) begin
    if (!fab_active()) begin
      if (fab_quiet() && (!ahb_hreadyout || ahb_hresp))
        miss("hreadyout low or hresp high during fab reset");
      bus_data_phase <= 1'b0;
    end else if (fab_seen) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
        miss($sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      if (!bus_data_phase && (!ahb_hreadyout || ahb_hresp))
        miss("no transfer in its data phase, but no zero-wait OKAY");
      if (ahb_hready)
        bus_data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  // RESETS
  int expected_records = 0;   // local records the case waits for

  task automatic hold_reset(input int domain, input int edges);
    int seen;
    seen = 0;
    while (seen < edges) begin
      if (domain == RESET_FAB) begin
        @(posedge fab_clk);
      end else begin
        @(posedge core_clk);
      end
      seen++;
    end
    if (domain == RESET_FAB)
      #(fab_period * 0.3);
    else
      #(core_period * 0.3);
    case (domain)
      RESET_CORE: core_rst_n = 1'b1;
      RESET_FAB: fab_rst_n = 1'b1;
      default: chain_rst_n = 1'b1;
    endcase
  endtask

  function automatic void assert_reset(input int mask);
    if ((mask & RESET_CORE) != 0) begin
      core_first_check = $realtime == core_rise_time ? 4 : 3;
      core_rst_n = 1'b0;
      abort_stream();
      if (record_next < record_count && record_skips == 0 && record_next != expected_records)
        miss($sformatf("core reset with local records %0d to %0d still expected", record_next, expected_records - 1));
    end
    if ((mask & RESET_FAB) != 0) begin
      fab_first_check = $realtime == fab_rise_time ? 4 : 3;
      fab_rst_n = 1'b0;
      ahb_bus_idle();
    end
    if ((mask & RESET_CHAIN) != 0) begin
      chain_first_check = $realtime == core_rise_time ? 4 : 3;
      chain_rst_n = 1'b0;
      chain_reset_losses();
      chain_in_valid = 1'b0;
    end
  endfunction

  task automatic reset_pulse(input int mask, input int delay_ps, input int core_edges, input int fab_edges,
                             input int chain_edges);
    if (delay_ps > 0)
      #(delay_ps * 0.001);
    assert_reset(mask);
    reset_pending = 1'b0;
    fork
      if ((mask & RESET_CORE) != 0) hold_reset(RESET_CORE, core_edges);
      if ((mask & RESET_FAB) != 0) hold_reset(RESET_FAB, fab_edges);
      if ((mask & RESET_CHAIN) != 0) hold_reset(RESET_CHAIN, chain_edges);
    join
  endtask

  task automatic wait_reset_end();
    wait (!reset_pending);
    wait (core_rst_n && fab_rst_n && chain_rst_n && !core_in_reset && !fab_in_reset && !chain_in_reset);
  endtask

  task automatic wait_records(input int count);
    expected_records = count;
    forever begin
      if (record_next >= count)
        break;
      if (record_skips > 0 && record_next + record_skips >= count && core_cycle - last_delivery > 2000) begin
        record_skips = 0;
        record_next = count;
        break;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_pass();
    while (pass_outstanding() != 0)
      @(posedge core_clk);
    repeat (64) @(posedge core_clk);
    while (pass_next < pass_sent && core_cycle - last_delivery < 400)
      @(posedge core_clk);
    pass_next = pass_sent;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int response;
    repeat (64) @(posedge core_clk);
    forever begin
      ahb_read_value(REG_STATUS, status, response);
      if (response == RESP_OKAY && status[0])
        break;
      repeat (256) @(posedge core_clk);
    end
  endtask

  // RESET ACROSS AN AHB CROSSING
  int sweep_response = -1;

  task automatic check_registers_after(input int mask, input int k, input int first_response);
    logic [31:0] data;
    int response;
    logic [31:0] gate;
    ahb_retry(1'b0, REG_ID, 32'h4D54_4331, 32'hFFFF_FFFF);
    if ((mask & RESET_CORE) != 0) begin
      gate = first_response == RESP_OKAY ? 32'h0ABC : 32'h0;
      ahb_read(REG_GATE, gate);
      for (int r = 0; r < REGISTER_COUNT; r++) begin
        if (register_mem[r][79:64] != REG_GATE && register_mem[r][79:64] != REG_WDATA7 &&
            register_mem[r][79:64] != REG_WADDR && (register_mem[r][79:64] < REG_RQ0 || r == REGISTER_COUNT - 1))
          ahb_read(register_mem[r][79:64], register_mem[r][63:32]);
      end
      // A request that crosses after the reset may be carried out, and then only with OKAY.
      ahb_read_value(REG_WADDR, data, response);
      if (data == 32'h1) begin
        ahb_read(REG_WDATA7, 32'hB000_0000 + k);
        if (sweep_response != RESP_OKAY)
          miss($sformatf("core reset step %0d: write carried out but answered %0d", k, sweep_response));
      end else if (data == 32'h0) begin
        ahb_read(REG_WDATA7, 32'h0);
      end else begin
        miss($sformatf("core reset step %0d: WADDR %03h after the reset", k, data));
      end
    end else begin
      gate = first_response == RESP_OKAY ? 32'h0ABC : 32'h100 + k;
      ahb_read(REG_GATE, gate);
      ahb_read(REG_EXIT_Y, 32'h2000 + k);
      ahb_read(REG_CTRL, 32'h30);
      ahb_read_value(REG_WADDR, data, response);
      if (data == 32'h40 + k) begin
        ahb_read(REG_WDATA7, 32'hA000_0000 + k);
        if (sweep_response == RESP_OKAY)
          miss($sformatf("fab reset step %0d: write answered OKAY but WADDR did not advance", k));
      end else if (data == 32'h41 + k) begin
        ahb_read(REG_WDATA7, 32'hB000_0000 + k);
        if (sweep_response == RESP_ERROR)
          miss($sformatf("fab reset step %0d: write answered ERROR but took effect", k));
      end else begin
        miss($sformatf("fab reset step %0d: WADDR %03h, expected %03h or %03h", k, data, 32'h40 + k, 32'h41 + k));
      end
    end
  endtask

  task automatic reset_sweep(input int mask, input int steps);
    realtime offset;
    int first_response;
    for (int k = 0; k < steps; k++) begin
      ahb_write(REG_CTRL, 32'h30);
      ahb_write(REG_GATE, 32'h100 + k);
      ahb_write(REG_EXIT_Y, 32'h2000 + k);
      ahb_write(REG_WDATA7, 32'hA000_0000 + k);
      ahb_write(REG_WADDR, 32'h40 + k);
      // The address phase is sampled 3.5 fab cycles after this edge, so the steps run from
      // eight core cycles before the transfer to well after its response.
      @(negedge fab_clk);
      offset = 2.0 * fab_period + fab_period / 2.0 + (k - 6) * core_period + 0.1;
      ahb_set(0, 1'b1, REG_WDATA7, 32'hB000_0000 + k, RESP_EITHER, 32'h0, 3'b010, 1'b1);
      fork
        begin
          repeat (2) @(negedge fab_clk);
          ahb_run(1);
        end
        begin
          #(offset);
          reset_pulse(mask, 0, 4, 4, 4);
        end
      join
      sweep_response = ahb_op_response[0];
      wait_reset_end();
      ahb_set(0, 1'b1, REG_GATE, 32'h0ABC, RESP_EITHER, 32'h0, 3'b010, 1'b0);
      ahb_run(1);
      first_response = ahb_op_response[0];
      check_registers_after(mask, k, first_response);
    end
    assert_reset(RESET_CORE);
    hold_reset(RESET_CORE, 4);
    wait_reset_end();
    ahb_retry(1'b0, REG_ID, 32'h4D54_4331, 32'hFFFF_FFFF);
  endtask

  // WRITE CUT BY A CORE RESET
  // The core reset is asserted delay_cycles core periods after the edge that samples the
  // address phase, and held for its minimum length. Either response is legal.
  int cut_response = -1;

  task automatic write_cut_by_reset(input logic [15:0] address, input logic [31:0] data, input int delay_cycles);
    realtime offset;
    @(negedge fab_clk);
    offset = 3.5 * fab_period + delay_cycles * core_period + 0.1;
    ahb_set(0, 1'b1, address, data, RESP_EITHER, 32'h0, 3'b010, 1'b0);
    fork
      begin
        repeat (2) @(negedge fab_clk);
        ahb_run(1);
      end
      begin
        #(offset);
        assert_reset(RESET_CORE);
        hold_reset(RESET_CORE, 4);
      end
    join
    cut_response = ahb_op_response[0];
    if (cut_response != RESP_OKAY && cut_response != RESP_ERROR)
      miss($sformatf("write of %04h cut by a core reset %0d cycles in: no response", address, delay_cycles));
    else if (cut_response == RESP_OKAY)
      $display("%t write of %04h cut by a core reset %0d cycles in: OKAY", $realtime, address, delay_cycles);
    else
      $display("%t write of %04h cut by a core reset %0d cycles in: ERROR", $realtime, address, delay_cycles);
    wait_reset_end();
  endtask

  // COMMAND INTERPRETER
  logic [31:0] field [0:7];

  function automatic void decode(input int index);
    for (int f = 0; f < 8; f++)
      field[f] = case_mem[index][255 - 32 * f -: 32];
  endfunction

  task automatic run_ahb_group();
    int count;
    bit write;
    count = 0;
    forever begin
      decode(pc);
      write = field[0] == OP_WRITE;
      if (write)
        ahb_set(count, 1'b1, field[1][15:0], field[2], int'(field[3]), 32'h0, field[4][2:0],
                (field[5] & FLAG_ABORTABLE) != 0);
      else
        ahb_set(count, 1'b0, field[1][15:0], field[2], int'(field[4]), field[3], field[5][2:0],
                (field[6] & FLAG_ABORTABLE) != 0);
      count++;
      if (((write ? field[5] : field[6]) & FLAG_PIPELINED) == 0 || count == 256)
        break;
      decode(pc + 1);
      if (field[0] != OP_WRITE && field[0] != OP_READ)
        break;
      if (((field[0] == OP_WRITE ? field[5] : field[6]) & FLAG_RETRY) != 0)
        break;
      pc++;
    end
    ahb_run(count);
    for (int k = 0; k < count; k++)
      ahb_check(k);
  endtask

  task automatic load_weights(input int first, input int count, input int source);
    logic [255:0] word;
    int k;
    ahb_write(REG_WADDR, first);
    for (int w = 0; w < count; w++) begin
      word = weight_mem[source + w];
      for (int i = 0; i < 8; i++) begin
        k = 8 * (w % 16) + i;
        ahb_set(k, 1'b1, REG_WDATA0 + 16'(4 * i), word[32 * i +: 32], RESP_OKAY, 32'h0, 3'b010, 1'b0);
      end
      if (w % 16 == 15 || w == count - 1) begin
        ahb_run(8 * (w % 16 + 1));
        for (int j = 0; j < 8 * (w % 16 + 1); j++)
          ahb_check(j);
      end
    end
  endtask

  task automatic load_rq(input int first, input int count, input int source);
    for (int c = 0; c < count; c++)
      ahb_set(c, 1'b1, REG_RQ0 + 16'(4 * (first + c)), rq_mem[source + c], RESP_OKAY, 32'h0, 3'b010, 1'b0);
    ahb_run(count);
    for (int c = 0; c < count; c++)
      ahb_check(c);
  endtask

  task automatic ahb_idle_cycles(input int cycles, input int kind, input bit select);
    @(negedge fab_clk);
    ahb_hsel = select;
    ahb_htrans = kind == 2 ? 2'b10 : {1'b0, kind[0]};
    ahb_haddr = REG_GATE;
    ahb_hwrite = 1'b1;
    repeat (cycles) begin
      @(posedge fab_clk);
      if (!ahb_hreadyout || ahb_hresp)
        miss($sformatf("htrans %0d hsel %0d: no zero-wait OKAY", ahb_htrans, ahb_hsel));
    end
    @(negedge fab_clk);
    ahb_bus_idle();
  endtask

  task automatic ahb_noready(input logic [15:0] address, input logic [31:0] data, input int cycles);
    @(negedge fab_clk);
    hready_low = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    repeat (cycles) begin
      @(posedge fab_clk);
      if (!ahb_hreadyout || ahb_hresp)
        miss("transfer started while ahb_hready was low");
    end
    @(negedge fab_clk);
    ahb_hwdata = data;
    ahb_bus_idle();
    @(negedge fab_clk);
    hready_low = 1'b0;
  endtask

  task automatic execute();
    int op;
    forever begin
      pc++;
      decode(pc);
      op = int'(field[0]);
      case (op)
        OP_WRITE, OP_READ: begin
          if (((op == OP_WRITE ? field[5] : field[6]) & FLAG_RETRY) != 0)
            ahb_retry(op == OP_WRITE, field[1][15:0], field[2], op == OP_WRITE ? 32'h0 : field[3]);
          else
            run_ahb_group();
        end
        OP_LOAD: load_weights(int'(field[1]), int'(field[2]), int'(field[3]));
        OP_LOAD_RQ: load_rq(int'(field[1]), int'(field[2]), int'(field[3]));
        OP_SEND: begin
          wait (!reset_pending);
          for (int p = 0; p < int'(field[2]); p++)
            stream_queue.push_back(int'(field[1]) + p);
        end
        OP_WAIT_STREAM: begin
          while (!stream_idle())
            @(posedge core_clk);
        end
        OP_WAIT_RECORDS: wait_records(int'(field[1]));
        OP_WAIT_IDLE: wait_idle();
        OP_PASS: begin
          wait (!reset_pending);
          for (int p = 0; p < int'(field[2]); p++)
            pass_mem[pass_queued + p] = case_mem[SECTION_PASSING + int'(field[1]) + p][63:0];
          pass_queued += int'(field[2]);
        end
        OP_WAIT_PASS: wait_pass();
        OP_CYCLES: repeat (int'(field[1])) @(posedge core_clk);
        OP_RESET: begin
          reset_pending = 1'b1;
          if (field[6][0]) begin
            reset_pulse(int'(field[1]), int'(field[2]), int'(field[3]), int'(field[4]), int'(field[5]));
            wait_reset_end();
          end else begin
            fork
              reset_pulse(int'(field[1]), int'(field[2]), int'(field[3]), int'(field[4]), int'(field[5]));
            join_none
            #0;
          end
        end
        OP_WAIT_RESET: wait_reset_end();
        OP_STREAM_MODE: stream_gap = int'(field[1]);
        OP_CHAIN_MODE: begin
          chain_out_percent = int'(field[1]);
          chain_in_percent = int'(field[2]);
        end
        OP_SPECIAL: begin
          if (field[1] == SPECIAL_WRITE_CUT)
            write_cut_by_reset(field[2][15:0], field[3], int'(field[4]));
          else
            reset_sweep(int'(field[2]), int'(field[3]));
        end
        OP_FIGURE_START: begin
          figure_armed = 1'b1;
          figure_start = 0;
        end
        OP_FIGURE_END: begin
          if (figure_start == 0 || int'(field[1]) == 0)
            miss("workload window measured nothing");
          else begin
            $display("FIGURE patch_cycles %0d",
                     (last_record_cycle - figure_start + longint'(field[1]) / 2) / longint'(field[1]));
            $display("workload window: first beat at %0.3f ns, last record at %0.3f ns",
                     figure_start_ns, last_record_ns);
          end
          figure_armed = 1'b0;
        end
        OP_WAIT_BEATS: begin
          while (beats_taken < longint'(field[1]))
            @(posedge core_clk);
        end
        OP_AHB_IDLE: ahb_idle_cycles(int'(field[1]), int'(field[2]), field[3][0]);
        OP_AHB_NOREADY: ahb_noready(field[1][15:0], field[2], int'(field[3]));
        OP_CHECK_BEATS: begin
          if (beats_taken != longint'(field[1]))
            miss($sformatf("%0d beats taken since the core reset, expected %0d", beats_taken, field[1]));
        end
        OP_CHECK_FIRST: begin
          if (core_first_offers < int'(field[1]) || chain_first_offers < int'(field[2]) ||
              fab_first_offers < int'(field[3]))
            miss($sformatf("transfers offered in the first cycle after a reset: core %0d, chain %0d, fab %0d, expected %0d, %0d, %0d",
                           core_first_offers, chain_first_offers, fab_first_offers, field[1], field[2], field[3]));
        end
        OP_WAIT_OUT_LOCAL: begin
          do
            @(posedge core_clk);
          while (!(chain_out_valid && chain_out_data[2:0] == 3'b000));
        end
        OP_END: return;
        default: begin
          miss($sformatf("unknown command %02h", op));
          return;
        end
      endcase
    end
  endtask

  // CASES OF ONE RUN
  // A run takes one case file, or several separated by commas, run one after another.
  string case_names [$];
  int watchdog_generation = 0;

  function automatic void split_names(input string list);
    int start;
    start = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        if (k > start)
          case_names.push_back(list.substr(start, k - 1));
        start = k + 1;
      end
    end
  endfunction

  task automatic watchdog(input int generation, input int limit_us);
    #(limit_us * 1000.0);
    if (generation == watchdog_generation) begin
      miss($sformatf("watchdog after %0d us", limit_us));
      finish_run();
    end
  endtask

  function automatic void clear_bookkeeping();
    for (int k = 0; k < 4096; k++)
      pass_optional[k] = 1'b0;
    pass_queued = 0;
    pass_sent = 0;
    pass_next = 0;
    pass_taken = 1'b0;
    record_next = 0;
    record_skips = 0;
    expected_records = 0;
    beats_taken = 0;
    figure_armed = 1'b0;
    figure_start = 0;
    stream_gap = 0;
    chain_out_percent = 100;
    chain_in_percent = 100;
    core_first_offers = 0;
    chain_first_offers = 0;
    fab_first_offers = 0;
  endfunction

  // A directed case file carries the sum of the shared patches, weights and requantization
  // words that its expected records rest on, so that a stale case fails at once.
  function automatic logic [31:0] shared_sum(input int patches);
    logic [31:0] sum;
    sum = '0;
    for (int k = 0; k < patches * 192; k++)
      for (int i = 0; i < 4; i++)
        sum += patch_mem[k][32 * i +: 32];
    for (int a = 0; a < 491; a++)
      for (int i = 0; i < 8; i++)
        sum += weight_mem[a][32 * i +: 32];
    for (int c = 0; c < 96; c++)
      sum += rq_mem[c];
    return sum;
  endfunction

  task automatic run_case(input string name);
    string path;
    int misses_before;
    test_name = name;
    misses_before = misses;
    for (int k = 0; k < CASE_WORDS; k++)
      case_mem[k] = '0;
    path = {case_dir, "/", test_name, ".hex"};
    $readmemh(path, case_mem);
    if (case_mem[0][255:224] != 32'h434D_5443) begin
      $display("BENCH FAIL: %s is missing or not a case file", path);
      $error("no case file");
      $finish;
    end
    if (case_mem[0][31:0] != 0 && shared_sum(int'(case_mem[0][31:0])) !== case_mem[0][63:32]) begin
      $display("BENCH FAIL: %s rests on other patches, weights or requantization words", path);
      $error("stale case file");
      $finish;
    end
    command_count = int'(case_mem[0][223:192]);
    packet_count = int'(case_mem[0][191:160]);
    record_count = int'(case_mem[0][159:128]);
    passing_count = int'(case_mem[0][127:96]);
    watchdog_us = int'(case_mem[0][95:64]);
    clear_bookkeeping();
    for (int k = 0; k < record_count; k++)
      record_mem[k] = case_mem[SECTION_RECORDS + k][63:0];
    $display("%s: %0d commands, %0d packets, %0d records, %0d passing records, core period %0.3f ns", test_name,
             command_count, packet_count, record_count, passing_count, core_period);
    watchdog_generation++;
    fork
      watchdog(watchdog_generation, watchdog_us);
    join_none
    pc = 0;
    #0.1;
    execute();
    wait_records(record_count);
    while (pass_outstanding() != 0)
      @(posedge core_clk);
    repeat (400) @(posedge core_clk);
    if (record_next != record_count)
      miss($sformatf("%0d of %0d local records delivered", record_next, record_count));
    if (pass_next < pass_sent && pass_outstanding() != 0)
      miss("passing records missing");
    watchdog_generation++;
    $display("%s: %0d local records checked, %0d misses", test_name, record_next, misses - misses_before);
  endtask

  // MAIN
  initial begin : main
    string list;
    real period;
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if ($value$plusargs("seed=%d", seed))
      seed = seed == 0 ? 1 : seed;
    void'($value$plusargs("cases=%s", case_dir));
    if (!$value$plusargs("test=%s", list)) begin
      $display("BENCH FAIL: no +test given");
      $error("no test");
      $finish;
    end
    split_names(list);
    if (case_names.size() == 0) begin
      $display("BENCH FAIL: +test names no case");
      $error("no test");
      $finish;
    end
    stream_random ^= seed * 32'h9E37_79B9;
    chain_in_random ^= seed * 32'h85EB_CA6B;
    chain_out_random ^= seed * 32'hC2B2_AE35;
    reset_random ^= seed;
    reset_random = next_random(reset_random);
    fab_phase = (reset_random % 2500) * 0.001;
    $readmemh({case_dir, "/patches.hex"}, patch_mem);
    $readmemh({case_dir, "/weights.hex"}, weight_mem);
    $readmemh({case_dir, "/rq.hex"}, rq_mem);
    $readmemh({case_dir, "/regs.hex"}, register_mem);
    clocks_ready = 1'b1;
    foreach (case_names[k])
      run_case(case_names[k]);
    if (case_names.size() > 1)
      test_name = list;
    finish_run();
  end

endmodule
