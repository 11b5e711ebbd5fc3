// Association of one blob at a time against the 64 track slots held in flops.
module track_assoc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        blob_valid,
  output logic        blob_ready,
  input  logic [13:0] blob_x,
  input  logic [13:0] blob_y,
  input  logic [14:0] gate,

  output logic        result_valid,
  output logic [5:0]  result_slot,
  output logic        result_new,
  output logic        result_drop,

  input  logic        sweep_read,
  input  logic        sweep_write,
  input  logic [5:0]  sweep_slot,
  input  logic [13:0] sweep_px,
  input  logic [13:0] sweep_py,
  input  logic        sweep_live,
  input  logic        sweep_reported,
  output logic [13:0] slot_px,
  output logic [13:0] slot_py,
  output logic [13:0] slot_mx,
  output logic [13:0] slot_my,
  output logic        slot_live,
  output logic        slot_reserved,
  output logic        slot_claimed,
  output logic        slot_reported
);

  localparam int SLOTS = 64;
  localparam int GROUPS = 8;

  // PIPELINE CONTROL
  logic       accept;
  logic       busy;
  logic [5:0] stage;                              // stage[k]: a blob is in stage k

  assign blob_ready = rst_n & ~busy;
  assign accept = blob_valid & blob_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stage <= '0;
    end else begin
      stage <= {stage[4:0], accept};
      if (accept)
        busy <= 1'b1;
      else if (stage[5])
        busy <= 1'b0;
    end
  end

  // SLOT FLAGS
  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] reserved;
  logic [SLOTS-1:0] claimed;
  logic [SLOTS-1:0] reported;                     // record sent, no further exit
  logic [SLOTS-1:0] sweep_select;
  logic [SLOTS-1:0] claim_select;
  logic [SLOTS-1:0] reserve_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      reserved <= '0;
      claimed <= '0;
      reported <= '0;
    end else begin
      live <= (live & ~sweep_select) | (sweep_select & {SLOTS{sweep_live}});
      reserved <= (reserved & ~sweep_select) | reserve_select;
      claimed <= (claimed & ~sweep_select) | claim_select;
      reported <= (reported & ~sweep_select & ~reserve_select) | (sweep_select & {SLOTS{sweep_reported}});
    end
  end

  // POSITION AND MEASUREMENT ARRAYS
  logic [13:0] position_x [SLOTS];
  logic [13:0] position_y [SLOTS];
  logic [13:0] measure_x [SLOTS];
  logic [13:0] measure_y [SLOTS];
  logic [13:0] blob_x_q;
  logic [13:0] blob_y_q;

  for (genvar t = 0; t < SLOTS; t++) begin : slot
    logic        position_clock;
    logic        measure_clock;
    logic [13:0] px;
    logic [13:0] py;
    logic [13:0] mx;
    logic [13:0] my;

    clock_gate u_position_gate (
      .clk(clk),
      .en(sweep_select[t]),
      .scan_en(scan_en),
      .gclk(position_clock)
    );

    clock_gate u_measure_gate (
      .clk(clk),
      .en(claim_select[t] | reserve_select[t]),
      .scan_en(scan_en),
      .gclk(measure_clock)
    );

    always_ff @(posedge position_clock) begin
      px <= sweep_px;
      py <= sweep_py;
    end

    always_ff @(posedge measure_clock) begin
      mx <= blob_x_q;
      my <= blob_y_q;
    end

    assign position_x[t] = px;
    assign position_y[t] = py;
    assign measure_x[t] = mx;
    assign measure_y[t] = my;
  end

  // STAGE 0: BLOB REGISTER
  logic        blob_clock;
  logic [14:0] gate_q;

  clock_gate u_blob_gate (
    .clk(clk),
    .en(accept),
    .scan_en(scan_en),
    .gclk(blob_clock)
  );

  always_ff @(posedge blob_clock) begin
    blob_x_q <= blob_x;
    blob_y_q <= blob_y;
    gate_q <= gate;
  end

  // STAGES 1 TO 3 IN EACH GROUP OF EIGHT SLOTS
  // The gate is applied once, to the nearest candidate in stage 6. When the
  // nearest candidate lies beyond the gate, so does every other one, so the
  // result equals a gate on every slot. Stage 3 also compares the two slots
  // of each neighbour pair, so that stage 4 only selects and then compares
  // four pair winners at once.
  logic [3:0]      pair_candidate [GROUPS];
  logic [4*15-1:0] pair_distance [GROUPS];
  logic [3:0]      pair_upper [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic        copy_clock;
    logic        difference_clock;
    logic        distance_clock;
    logic [13:0] copy_x;
    logic [13:0] copy_y;
    logic [13:0] part_x [8];
    logic [13:0] part_y [8];
    logic [7:0]  carry_x;
    logic [7:0]  carry_y;
    logic [3:0]  candidate_q;
    logic [3:0]  lower_wins_q;
    logic [14:0] total_q [8];

    clock_gate u_copy_gate (
      .clk(clk),
      .en(stage[0]),
      .scan_en(scan_en),
      .gclk(copy_clock)
    );

    clock_gate u_difference_gate (
      .clk(clk),
      .en(stage[1]),
      .scan_en(scan_en),
      .gclk(difference_clock)
    );

    clock_gate u_distance_gate (
      .clk(clk),
      .en(stage[2]),
      .scan_en(scan_en),
      .gclk(distance_clock)
    );

    // Stage 1: broadcast copy
    always_ff @(posedge copy_clock) begin
      copy_x <= blob_x_q;
      copy_y <= blob_y_q;
    end

    // Stage 2: absolute differences. With s = b + ~p and carry c (b > p),
    // |b - p| is s + 1 when c is set and ~s otherwise. The register keeps
    // the selected word and c, and stage 3 adds c back in its own adder.
    for (genvar k = 0; k < 8; k++) begin : member
      logic [14:0] sum_x;
      logic [14:0] sum_y;

      assign sum_x = {1'b0, copy_x} + {1'b0, ~position_x[8*g + k]};
      assign sum_y = {1'b0, copy_y} + {1'b0, ~position_y[8*g + k]};

      always_ff @(posedge difference_clock) begin
        part_x[k] <= sum_x[13:0] ^ {14{~sum_x[14]}};
        part_y[k] <= sum_y[13:0] ^ {14{~sum_y[14]}};
        carry_x[k] <= sum_x[14];
        carry_y[k] <= sum_y[14];
      end
    end

    // Stage 3: distances, candidate mask and the nearer slot of each pair
    for (genvar p = 0; p < 4; p++) begin : pair
      localparam int L = 2 * p;
      localparam int U = 2 * p + 1;
      localparam int T = 8 * g + 2 * p;

      logic [14:0] lower_total;
      logic [14:0] upper_total;
      logic        lower_candidate;
      logic        upper_candidate;
      logic        lower_wins;

      assign lower_total = 15'(part_x[L]) + 15'(part_y[L]) + 15'(carry_x[L]) + 15'(carry_y[L]);
      assign upper_total = 15'(part_x[U]) + 15'(part_y[U]) + 15'(carry_x[U]) + 15'(carry_y[U]);

      assign lower_candidate = live[T] & ~claimed[T];
      assign upper_candidate = live[T+1] & ~claimed[T+1];
      assign lower_wins = lower_candidate & (~upper_candidate | (lower_total <= upper_total));

      always_ff @(posedge distance_clock) begin
        candidate_q[p] <= lower_candidate | upper_candidate;
        lower_wins_q[p] <= lower_wins;
        total_q[L] <= lower_total;
        total_q[U] <= upper_total;
      end

      assign pair_distance[g][15*p +: 15] = lower_wins_q[p] ? total_q[L] : total_q[U];
    end

    assign pair_candidate[g] = candidate_q;
    assign pair_upper[g] = ~lower_wins_q;
  end

  // STAGE 4: NEAREST AND FIRST FREE SLOT OF EACH GROUP
  logic              group_clock;
  logic [GROUPS-1:0] group_found;
  logic [14:0]       group_nearest [GROUPS];
  logic [2:0]        group_index [GROUPS];
  logic [GROUPS-1:0] group_free;
  logic [2:0]        group_free_index [GROUPS];

  clock_gate u_group_gate (
    .clk(clk),
    .en(stage[3]),
    .scan_en(scan_en),
    .gclk(group_clock)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : group_minimum
    logic        found;
    logic [14:0] nearest;
    logic [1:0]  pair_index;
    logic [7:0]  free;
    logic [2:0]  free_index;

    nearest_candidate #(
      .COUNT(4),
      .WIDTH(15)
    ) u_nearest (
      .match(pair_candidate[g]),
      .distance(pair_distance[g]),
      .found(found),
      .nearest(nearest),
      .index(pair_index)
    );

    assign free = ~live[8*g +: 8] & ~reserved[8*g +: 8];

    always_comb begin
      free_index = 3'd0;
      for (int k = 7; k >= 0; k--) begin
        if (free[k])
          free_index = 3'(k);
      end
    end

    always_ff @(posedge group_clock) begin
      group_found[g] <= found;
      group_nearest[g] <= nearest;
      group_index[g] <= {pair_index, pair_upper[g][pair_index]};
      group_free[g] <= |free;
      group_free_index[g] <= free_index;
    end
  end

  // STAGE 5: NEAREST AND FIRST FREE SLOT OVER THE GROUPS
  logic [8*15-1:0] nearest_packed;
  logic [2:0]      winner_group;
  logic            winner_found;
  logic [14:0]     winner_distance;
  logic [2:0]      free_group;
  logic            nearest_found;
  logic [14:0]     nearest_distance;
  logic [5:0]      hit_slot;
  logic            free_any;
  logic [5:0]      free_slot;

  for (genvar g = 0; g < GROUPS; g++) begin : pack
    assign nearest_packed[15*g +: 15] = group_nearest[g];
  end

  nearest_candidate #(
    .COUNT(8),
    .WIDTH(15)
  ) u_nearest_group (
    .match(group_found),
    .distance(nearest_packed),
    .found(winner_found),
    .nearest(winner_distance),
    .index(winner_group)
  );

  always_comb begin
    free_group = 3'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g])
        free_group = 3'(g);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      nearest_found <= winner_found;
      nearest_distance <= winner_distance;
      hit_slot <= {winner_group, group_index[winner_group]};
      free_any <= |group_free;
      free_slot <= {free_group, group_free_index[free_group]};
    end
  end

  // STAGE 6: GATE, THEN CLAIM OR RESERVATION
  logic       decide;
  logic       hit;
  logic [5:0] target;

  assign decide = stage[5];
  assign hit = nearest_found & (nearest_distance <= gate_q);
  assign target = hit ? hit_slot : free_slot;
  for (genvar t = 0; t < SLOTS; t++) begin : decode
    assign claim_select[t] = decide & hit & (target == 6'(t));
    assign reserve_select[t] = decide & ~hit & free_any & (target == 6'(t));
    assign sweep_select[t] = sweep_write & (sweep_slot == 6'(t));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= decide;
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      result_slot <= target;
      result_new <= ~hit;
      result_drop <= ~hit & ~free_any;
    end
  end

  // SWEEP READ
  logic read_clock;

  clock_gate u_read_gate (
    .clk(clk),
    .en(sweep_read),
    .scan_en(scan_en),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    slot_px <= position_x[sweep_slot];
    slot_py <= position_y[sweep_slot];
    slot_mx <= measure_x[sweep_slot];
    slot_my <= measure_y[sweep_slot];
    slot_live <= live[sweep_slot];
    slot_reserved <= reserved[sweep_slot];
    slot_claimed <= claimed[sweep_slot];
    slot_reported <= reported[sweep_slot];
  end

  // CLAIM BOUND
  // The claim or reservation of a blob is written at the sixth edge after
  // its acceptance, and no blob is accepted in the five edges between.
  assert property (@(posedge clk) disable iff (!rst_n) !$past(accept, 6) || decide);
  assert property (@(posedge clk) disable iff (!rst_n)
    !accept || !($past(accept, 1) || $past(accept, 2) || $past(accept, 3) || $past(accept, 4) || $past(accept, 5)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !result_valid || result_drop || claimed[result_slot] || reserved[result_slot]);

endmodule
