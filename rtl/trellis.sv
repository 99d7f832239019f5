// -----------------------------------------------------------------------------
// trellis.sv : blocking-aware add-compare-select and survivor bytes
// -----------------------------------------------------------------------------

module trellis #(
  parameter int TRELLIS_STATES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [5:0]   dead_time,

  // metrics from the correlator
  input  logic         metrics_valid,
  input  logic [479:0] branch_metrics,
  input  logic [11:0]  metrics_penalty,
  input  logic [11:0]  metrics_threshold,
  input  logic [2:0]   metrics_dropped,

  // survivor word and newest symbol
  output logic         survivor_write,
  output logic [31:0]  survivor_low,
  output logic [31:0]  survivor_high,
  output logic [2:0]   newest_state,
  output logic [2:0]   newest_margin
);

  localparam int STATES      = TRELLIS_STATES;
  localparam int HALF        = STATES / 2;
  localparam int STATE_BITS  = (STATES == 8) ? 3 : 2;
  localparam int GROUP       = 32 / STATES;
  localparam int OFFSET_BITS = 5 - STATE_BITS;
  localparam int PAIRS       = GROUP * (GROUP - 1) / 2;
  localparam int ROUNDS      = STATE_BITS;

  // Predecessor gaps are kept to 13 bits. Every margin code saturates at
  // 4095 + 384, so a larger gap codes the same.
  localparam int GAP_BITS = 13;

  typedef logic [GAP_BITS-1:0]    gap_t;
  typedef logic [OFFSET_BITS-1:0] offset_t;
  typedef logic [STATE_BITS-1:0]  state_t;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // position of pair (first, second), first < second, in a group's pair list
  function automatic int pair_index(input int first, input int second);
    return first * GROUP - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // right beats left when (right - left) mod 2^17 lies in 1 to 65535
  function automatic logic right_beats(input logic [16:0] left, input logic [16:0] right);
    logic [16:0] difference;
    difference = right - left;
    return !difference[16] && difference != 17'd0;
  endfunction

  // winner less loser, saturated
  function automatic gap_t match_gap(input logic [16:0] left, input logic [16:0] right);
    logic [16:0] difference;
    difference = right - left;
    if (!difference[16] && difference != 17'd0) begin
      return (difference[15:13] != 3'd0) ? '1 : difference[12:0];
    end else if (difference == 17'd0) begin
      return '0;
    end else if (difference[16:13] == 4'hF && difference[12:0] != 13'd0) begin
      return 13'd0 - difference[12:0];
    end else begin
      return '1;
    end
  endfunction

  function automatic gap_t smaller_gap(input gap_t first, input gap_t second);
    return (second < first) ? second : first;
  endfunction

  function automatic logic [2:0] smaller_code(input logic [2:0] first, input logic [2:0] second);
    return (second < first) ? second : first;
  endfunction

  // margin code from excess = m - E: Q = 0 below zero, else min(7, 1 + excess/64)
  function automatic logic [2:0] excess_code(input logic signed [16:0] excess);
    if (excess < 0) begin
      return 3'd0;
    end else if (excess[15:6] >= 10'd6) begin
      return 3'd7;
    end else begin
      return 3'(excess[8:6]) + 3'd1;
    end
  endfunction

  function automatic logic [2:0] margin_code(input gap_t margin, input logic [11:0] threshold);
    return excess_code(signed'({4'b0000, margin}) - signed'({5'b00000, threshold}));
  endfunction

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // stage[i] is high in cycle m+1+i after the metrics cycle m. The group
  // values and the add-compare-select are shared by the two halves of the
  // states, the first half a cycle ahead of the second.
  logic [8:0] stage;
  logic       fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      fresh <= 1'b1;
    end else if (start) begin
      stage <= '0;
      fresh <= 1'b1;
    end else begin
      stage <= {stage[7:0], metrics_valid};
      if (metrics_valid) begin
        fresh <= 1'b0;
      end
    end
  end

  // the word of an old symbol still due at a start is not written
  assign survivor_write = stage[7] & ~start;

  // ---------------------------------------------------------------------------
  // Cycle m: capture
  // ---------------------------------------------------------------------------

  // upper metrics and row fields

  logic [14:0] upper_metric [16];
  logic [11:0] penalty;
  logic [11:0] threshold;
  logic [12:1] threshold_less_upper;
  logic [12:0] threshold_more;
  logic [2:0]  dropped;
  logic        first_symbol;
  logic        capture_clk;

  clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (metrics_valid),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 16; position++) begin
        upper_metric[position] <= '0;
      end
      penalty              <= '0;
      threshold            <= '0;
      threshold_less_upper <= '0;
      threshold_more       <= '0;
      dropped              <= '0;
      first_symbol         <= 1'b0;
    end else begin
      for (int position = 0; position < 16; position++) begin
        upper_metric[position] <= branch_metrics[15*(16 + position) +: 15];
      end
      penalty              <= metrics_penalty;
      threshold            <= metrics_threshold;
      threshold_less_upper <= 12'((13'(metrics_threshold) - 13'(metrics_penalty)) >> 1);
      threshold_more       <= 13'(metrics_threshold) + 13'(metrics_penalty);
      dropped              <= metrics_dropped;
      first_symbol         <= fresh;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycles m, m+1: metric compares
  // ---------------------------------------------------------------------------

  // For offsets i < j of a group, j beats i unpenalized when b[j] > b[i], and
  // with only i penalized when b[j] + P > b[i]. The lower metrics are
  // compared on the ports in cycle m, the upper ones a cycle later, and
  // lower_metric takes each half as it is compared, for the group values.
  logic [14:0]      compare_metric [16];
  logic [14:0]      lower_metric   [16];
  logic [11:0]      compare_penalty;
  logic [PAIRS-1:0] plain_next     [HALF];
  logic [PAIRS-1:0] penalty_next   [HALF];
  logic [PAIRS-1:0] plain_beats    [HALF];
  logic [PAIRS-1:0] penalty_beats  [HALF];
  logic [HALF-1:0]  upper_turn;
  logic             beats_clk;

  // Each group's operand select has its own copy of stage[0], to keep the
  // select off one wide fan-out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_turn <= '0;
    end else if (start) begin
      upper_turn <= '0;
    end else begin
      upper_turn <= {HALF{metrics_valid}};
    end
  end

  always_comb begin
    compare_penalty = upper_turn[0] ? penalty : metrics_penalty;
    for (int position = 0; position < 16; position++) begin
      compare_metric[position] = upper_turn[position / GROUP] ? upper_metric[position]
                                                              : branch_metrics[15*position +: 15];
    end

    for (int group = 0; group < HALF; group++) begin
      for (int first = 0; first < GROUP; first++) begin
        for (int second = first + 1; second < GROUP; second++) begin
          plain_next[group][pair_index(first, second)] =
            compare_metric[GROUP*group + second] > compare_metric[GROUP*group + first];
          penalty_next[group][pair_index(first, second)] =
            16'(compare_metric[GROUP*group + second]) + 16'(compare_penalty) >
            16'(compare_metric[GROUP*group + first]);
        end
      end
    end
  end

  clock_gate u_beats_gate (
    .clk      (clk),
    .enable   (metrics_valid || stage[0]),
    .scan_en  (scan_en),
    .gated_clk(beats_clk)
  );

  always_ff @(posedge beats_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < HALF; group++) begin
        plain_beats[group]   <= '0;
        penalty_beats[group] <= '0;
      end
      for (int position = 0; position < 16; position++) begin
        lower_metric[position] <= '0;
      end
    end else begin
      plain_beats   <= plain_next;
      penalty_beats <= penalty_next;
      lower_metric  <= compare_metric;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycles m+1, m+2: group values
  // ---------------------------------------------------------------------------

  // For each group: V[g][0], the loss V[g][0] - V[g][k] for k = 1 to G-1
  // (0 to P), the offset O[g][k], and the offset margin M[g][k] already coded
  // against this symbol's E, which is the threshold of every later use. k = G
  // is V[g][0] - P with the order of k = 0.
  logic [14:0] base_next    [HALF];
  logic [11:0] loss_next    [HALF][1:GROUP-1];
  offset_t     offset_next  [HALF][GROUP];
  logic [2:0]  code_next    [HALF][GROUP];
  logic [14:0] group_base   [STATES];
  logic [11:0] half_loss    [HALF][1:GROUP-1];
  offset_t     group_offset [STATES][GROUP];
  logic [2:0]  group_code   [STATES][GROUP];

  // E - P and E + P have the same lowest bit, which is stored once
  logic signed [12:0] threshold_less;

  assign threshold_less = {threshold_less_upper, threshold_more[0]};

  always_comb begin
    logic [14:0]        local_metric [GROUP];
    logic [GROUP-1:0]   prefer [GROUP];
    logic [GROUP-1:0]   winner;
    logic [GROUP-1:0]   runner_up;
    logic               later_wins;
    logic [14:0]        best_metric [GROUP];
    logic [14:0]        second_metric;
    logic               best_blocked;
    logic               second_blocked;
    logic signed [16:0] excess;
    logic signed [16:0] shift;

    for (int group = 0; group < HALF; group++) begin
      for (int offset = 0; offset < GROUP; offset++) begin
        local_metric[offset] = lower_metric[GROUP*group + offset];
      end

      for (int count = 0; count < GROUP; count++) begin

        // prefer[i][j]: offset i ranks above offset j
        for (int first = 0; first < GROUP; first++) begin
          prefer[first][first] = 1'b1;
          for (int second = first + 1; second < GROUP; second++) begin
            if (first < count && second >= count) begin
              later_wins = penalty_beats[group][pair_index(first, second)];
            end else begin
              later_wins = plain_beats[group][pair_index(first, second)];
            end
            prefer[first][second] = !later_wins;
            prefer[second][first] = later_wins;
          end
        end

        for (int offset = 0; offset < GROUP; offset++) begin
          winner[offset] = &prefer[offset];
        end
        for (int offset = 0; offset < GROUP; offset++) begin
          runner_up[offset] = !winner[offset] && &(prefer[offset] | winner);
        end

        best_metric[count] = '0;
        second_metric      = '0;
        best_blocked       = 1'b0;
        second_blocked     = 1'b0;
        offset_next[group][count] = '0;
        for (int offset = 0; offset < GROUP; offset++) begin
          best_metric[count] |= winner[offset]    ? local_metric[offset] : '0;
          second_metric      |= runner_up[offset] ? local_metric[offset] : '0;
          best_blocked       |= winner[offset]    && offset < count;
          second_blocked     |= runner_up[offset] && offset < count;
          offset_next[group][count] |= winner[offset] ? offset_t'(offset) : '0;
        end

        // A blocked winner is the largest metric, so its loss is P.
        if (count != 0) begin
          loss_next[group][count] = best_blocked ? penalty : 12'(best_metric[0] - best_metric[count]);
        end

        // M - E = b[O] - b[second] - (E +/- P, by which of the two is blocked)
        if (best_blocked && !second_blocked) begin
          shift = signed'({4'b0000, threshold_more});
        end else if (second_blocked && !best_blocked) begin
          shift = 17'(threshold_less);
        end else begin
          shift = signed'({5'b00000, threshold});
        end
        excess = signed'({2'b00, best_metric[count]}) - signed'({2'b00, second_metric}) - shift;
        code_next[group][count] = excess_code(excess);
      end

      base_next[group] = best_metric[0];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_value_bank

    logic [14:0] bank_base   [HALF];
    offset_t     bank_offset [HALF][GROUP];
    logic [2:0]  bank_code   [HALF][GROUP];
    logic        value_clk;

    clock_gate u_value_gate (
      .clk      (clk),
      .enable   (stage[half]),
      .scan_en  (scan_en),
      .gated_clk(value_clk)
    );

    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int group = 0; group < HALF; group++) begin
          bank_base[group] <= '0;
          for (int count = 0; count < GROUP; count++) begin
            bank_offset[group][count] <= '0;
            bank_code[group][count]   <= '0;
          end
        end
      end else begin
        bank_base   <= base_next;
        bank_offset <= offset_next;
        bank_code   <= code_next;
      end
    end

    for (genvar group = 0; group < HALF; group++) begin : g_group
      assign group_base[HALF*half + group]   = bank_base[group];
      assign group_offset[HALF*half + group] = bank_offset[group];
      assign group_code[HALF*half + group]   = bank_code[group];
    end

  end

  // The losses are read only by the candidate terms of the same half in the
  // next cycle, so one bank serves both halves.
  logic loss_clk;

  clock_gate u_loss_gate (
    .clk      (clk),
    .enable   (stage[0] || stage[1]),
    .scan_en  (scan_en),
    .gated_clk(loss_clk)
  );

  always_ff @(posedge loss_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < HALF; group++) begin
        for (int count = 1; count < GROUP; count++) begin
          half_loss[group][count] <= '0;
        end
      end
    end else begin
      half_loss <= loss_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle m+1: reach
  // ---------------------------------------------------------------------------

  // k(s, g) = min(G, max(0, x_s - G*g)) with x_s = D - 39 - 8d + q_s, so x_s
  // clamped to 0 to 32 marks one boundary per state: groups below it are
  // fully blocked, the group at it has x_s mod G blocked, and later groups
  // none. The first symbol after start has x_s = 0. reach_base holds
  // D - 39 - 8d biased by 32 and floored at 0, which is at most 56, so that
  // the boundary is a 6-bit add of q_s and a clamp. A floored base still
  // gives no boundary, because q_s is below 32. It is 0 for the first symbol.
  logic [5:0]  reach_next;
  logic [5:0]  reach_base;
  logic [11:0] threshold_held;
  logic        first_held;
  logic        reach_clk;

  always_comb begin
    logic signed [7:0] lift;

    lift = signed'({2'b00, dead_time}) - signed'({2'b00, dropped, 3'b000}) - 8'sd7;
    if (first_symbol || lift < 8'sd0) begin
      reach_next = '0;
    end else begin
      reach_next = lift[5:0];
    end
  end

  clock_gate u_reach_gate (
    .clk      (clk),
    .enable   (stage[0]),
    .scan_en  (scan_en),
    .gated_clk(reach_clk)
  );

  always_ff @(posedge reach_clk or negedge rst_n) begin
    if (!rst_n) begin
      reach_base     <= '0;
      threshold_held <= '0;
      first_held     <= 1'b0;
    end else begin
      reach_base     <= reach_next;
      threshold_held <= threshold;
      first_held     <= first_symbol;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycles m+2, m+3: boundaries and candidate terms
  // ---------------------------------------------------------------------------

  // The boundaries are formed from the fresh offsets in both cycles and held
  // from the first for the offset and margin lookups.
  logic [5:0] boundary_now [STATES];
  logic [5:0] boundary     [STATES];
  offset_t    state_offset [STATES];
  logic       boundary_clk;

  clock_gate u_boundary_gate (
    .clk      (clk),
    .enable   (stage[1]),
    .scan_en  (scan_en),
    .gated_clk(boundary_clk)
  );

  // x_s is at most 63 - 39 + G*s + G - 1, so the lowest states never reach
  // 32 and get no register for bit 5.
  for (genvar state = 0; state < STATES; state++) begin : g_boundary

    localparam bit BLOCKS_ALL = (24 + GROUP * (state + 1) - 1 >= 32);

    logic [6:0] reach;
    logic [4:0] low_bits;

    assign reach = 7'(reach_base) + 7'({state_t'(state), state_offset[state]});

    always_comb begin
      if (BLOCKS_ALL && reach[6]) begin
        boundary_now[state] = 6'd32;
      end else if (!reach[6] && reach[5]) begin
        boundary_now[state] = {1'b0, reach[4:0]};
      end else begin
        boundary_now[state] = '0;
      end
    end

    always_ff @(posedge boundary_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_bits <= '0;
      end else begin
        low_bits <= boundary_now[state][4:0];
      end
    end

    if (BLOCKS_ALL) begin : g_wide

      logic top_bit;

      always_ff @(posedge boundary_clk or negedge rst_n) begin
        if (!rst_n) begin
          top_bit <= 1'b0;
        end else begin
          top_bit <= boundary_now[state][5];
        end
      end

      assign boundary[state] = {top_bit, low_bits};

    end else begin : g_narrow

      assign boundary[state] = {1'b0, low_bits};

    end

  end

  // offset index of group g after state s: k(s, g) with G read as 0
  function automatic offset_t order_slot(input logic [5:0] edge_position, input int group);
    return (int'(edge_position[5:OFFSET_BITS]) == group) ? edge_position[OFFSET_BITS-1:0] : '0;
  endfunction

  // Candidates are compared without V[t][0], which is common to all of a
  // target's candidates and is added back after the select. A state then
  // offers its path metric less P below its boundary group, less the loss at
  // the boundary group, and unchanged above it. The loss is looked up by the
  // boundary modulo 16 alone: a boundary group of the other half gives a
  // partial term that no target of this half uses. Each target's term is
  // chosen here, so that the compare starts from registers.
  logic [16:0] path_metric     [STATES];
  logic [16:0] partial_next    [STATES];
  logic [16:0] reduced_next    [STATES];
  logic [16:0] term_value_next [HALF][STATES];
  logic [16:0] term_value      [HALF][STATES];
  logic        add_clk;

  always_comb begin
    logic [11:0] loss;
    int          edge_group;
    int          target_group;

    for (int state = 0; state < STATES; state++) begin
      loss = '0;
      for (int group = 0; group < HALF; group++) begin
        for (int count = 1; count < GROUP; count++) begin
          if (boundary_now[state][3:0] == 4'(GROUP*group + count)) begin
            loss |= half_loss[group][count];
          end
        end
      end
      partial_next[state] = path_metric[state] - 17'(loss);
      reduced_next[state] = path_metric[state] - 17'(penalty);

      // term taken by each target of this half
      edge_group = int'(boundary_now[state][5:OFFSET_BITS]);
      for (int target = 0; target < HALF; target++) begin
        target_group = stage[2] ? HALF + target : target;
        if (target_group < edge_group) begin
          term_value_next[target][state] = reduced_next[state];
        end else if (target_group == edge_group) begin
          term_value_next[target][state] = partial_next[state];
        end else begin
          term_value_next[target][state] = path_metric[state];
        end
      end
    end
  end

  clock_gate u_add_gate (
    .clk      (clk),
    .enable   (stage[1] || stage[2]),
    .scan_en  (scan_en),
    .gated_clk(add_clk)
  );

  always_ff @(posedge add_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int target = 0; target < HALF; target++) begin
        for (int state = 0; state < STATES; state++) begin
          term_value[target][state] <= '0;
        end
      end
    end else begin
      term_value <= term_value_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycles m+3, m+4: compare down to two finalists
  // ---------------------------------------------------------------------------

  // Each finalist keeps its gap to every candidate it beat on the way, so the
  // predecessor margin needs no second pass. Finalist 0 comes from the lower
  // half of the states and finalist 1 from the upper, so their state top bit
  // is not stored.
  logic [16:0]           finalist_value_next [HALF][2];
  logic [STATE_BITS-2:0] finalist_state_next [HALF][2];
  gap_t                  finalist_gap_next   [HALF][2][ROUNDS-1];
  logic [16:0]           finalist_value      [HALF][2];
  logic [STATE_BITS-2:0] finalist_state      [HALF][2];
  gap_t                  finalist_gap        [HALF][2][ROUNDS-1];
  logic                  compare_clk;

  always_comb begin
    logic [16:0] round_value [ROUNDS][STATES];
    state_t      round_state [ROUNDS][STATES];
    gap_t        round_gap   [ROUNDS][STATES][ROUNDS];
    logic        later;

    for (int target = 0; target < HALF; target++) begin
      for (int state = 0; state < STATES; state++) begin
        round_value[0][state] = term_value[target][state];
        round_state[0][state] = state_t'(state);
        for (int round = 0; round < ROUNDS; round++) begin
          round_gap[0][state][round] = '0;
        end
      end

      for (int round = 1; round < ROUNDS; round++) begin
        for (int entry = 0; entry < (STATES >> round); entry++) begin
          later = right_beats(round_value[round-1][2*entry], round_value[round-1][2*entry+1]);
          round_value[round][entry] = later ? round_value[round-1][2*entry+1]
                                            : round_value[round-1][2*entry];
          round_state[round][entry] = later ? round_state[round-1][2*entry+1]
                                            : round_state[round-1][2*entry];
          for (int earlier = 0; earlier < ROUNDS; earlier++) begin
            round_gap[round][entry][earlier] = later ? round_gap[round-1][2*entry+1][earlier]
                                                     : round_gap[round-1][2*entry][earlier];
          end
          round_gap[round][entry][round-1] =
            match_gap(round_value[round-1][2*entry], round_value[round-1][2*entry+1]);
        end
      end

      for (int entry = 0; entry < 2; entry++) begin
        finalist_value_next[target][entry] = round_value[ROUNDS-1][entry];
        finalist_state_next[target][entry] = round_state[ROUNDS-1][entry][STATE_BITS-2:0];
        for (int round = 0; round < ROUNDS - 1; round++) begin
          finalist_gap_next[target][entry][round] = round_gap[ROUNDS-1][entry][round];
        end
      end
    end
  end

  clock_gate u_compare_gate (
    .clk      (clk),
    .enable   (stage[2] || stage[3]),
    .scan_en  (scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int target = 0; target < HALF; target++) begin
        for (int entry = 0; entry < 2; entry++) begin
          finalist_value[target][entry] <= '0;
          finalist_state[target][entry] <= '0;
          for (int round = 0; round < ROUNDS - 1; round++) begin
            finalist_gap[target][entry][round] <= '0;
          end
        end
      end
    end else begin
      finalist_value <= finalist_value_next;
      finalist_state <= finalist_state_next;
      finalist_gap   <= finalist_gap_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycles m+4, m+5: select
  // ---------------------------------------------------------------------------

  // The predecessor margin is coded here against the previous symbol's
  // threshold, which threshold_last still holds. The code is monotonic, so
  // the smaller of two codes is the code of the smaller gap.
  logic [16:0] metric_next       [HALF];
  state_t      chosen_next       [HALF];
  logic [2:0]  margin_next       [HALF];
  offset_t     offset_next_state [HALF];
  state_t      predecessor       [STATES];
  logic [2:0]  path_margin       [STATES];
  logic [11:0] threshold_last;

  always_comb begin
    logic later;
    gap_t earlier_gap [2];

    for (int target = 0; target < HALF; target++) begin
      for (int entry = 0; entry < 2; entry++) begin
        earlier_gap[entry] = '1;
        for (int round = 0; round < ROUNDS - 1; round++) begin
          earlier_gap[entry] = smaller_gap(earlier_gap[entry], finalist_gap[target][entry][round]);
        end
      end

      later = right_beats(finalist_value[target][0], finalist_value[target][1]);

      metric_next[target] = (later ? finalist_value[target][1] : finalist_value[target][0])
                          + 17'(stage[4] ? group_base[HALF + target] : group_base[target]);
      chosen_next[target] = later ? {1'b1, finalist_state[target][1]}
                                  : {1'b0, finalist_state[target][0]};
      margin_next[target] =
        smaller_code(margin_code(later ? earlier_gap[1] : earlier_gap[0], threshold_last),
                     margin_code(match_gap(finalist_value[target][0], finalist_value[target][1]),
                                 threshold_last));
    end
  end

  // path metrics are zero before the first symbol after start
  for (genvar half = 0; half < 2; half++) begin : g_select_bank

    logic [16:0] bank_metric      [HALF];
    state_t      bank_predecessor [HALF];
    logic [2:0]  bank_margin      [HALF];
    offset_t     bank_offset      [HALF];
    logic        select_clk;
    logic        offset_clk;

    clock_gate u_select_gate (
      .clk      (clk),
      .enable   (stage[3 + half] || start),
      .scan_en  (scan_en),
      .gated_clk(select_clk)
    );

    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int target = 0; target < HALF; target++) begin
          bank_metric[target]      <= '0;
          bank_predecessor[target] <= '0;
          bank_margin[target]      <= '0;
        end
      end else if (start) begin
        for (int target = 0; target < HALF; target++) begin
          bank_metric[target]      <= '0;
          bank_predecessor[target] <= '0;
          bank_margin[target]      <= '0;
        end
      end else begin
        bank_metric      <= metric_next;
        bank_predecessor <= chosen_next;
        bank_margin      <= margin_next;
      end
    end

    // the offsets follow a cycle after the rest of the bank
    clock_gate u_offset_gate (
      .clk      (clk),
      .enable   (stage[4 + half] || start),
      .scan_en  (scan_en),
      .gated_clk(offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int target = 0; target < HALF; target++) begin
          bank_offset[target] <= '0;
        end
      end else if (start) begin
        for (int target = 0; target < HALF; target++) begin
          bank_offset[target] <= '0;
        end
      end else begin
        bank_offset <= offset_next_state;
      end
    end

    for (genvar target = 0; target < HALF; target++) begin : g_target
      assign path_metric[HALF*half + target]  = bank_metric[target];
      assign predecessor[HALF*half + target]  = bank_predecessor[target];
      assign path_margin[HALF*half + target]  = bank_margin[target];
      assign state_offset[HALF*half + target] = bank_offset[target];
    end

  end

  // ---------------------------------------------------------------------------
  // Cycles m+5, m+6: new offsets
  // ---------------------------------------------------------------------------

  // offset of each target at the boundary of its chosen predecessor
  always_comb begin
    int target_group;

    for (int target = 0; target < HALF; target++) begin
      target_group = stage[5] ? HALF + target : target;
      offset_next_state[target] =
        group_offset[target_group][order_slot(boundary[predecessor[target_group]], target_group)];
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle m+6: survivor bytes
  // ---------------------------------------------------------------------------

  // The upper half takes its offsets as they are looked up in this cycle.
  logic [7:0] survivor_byte    [STATES];
  logic [7:0] low_byte         [HALF];
  logic [7:0] high_byte        [HALF];
  logic [2:0] offset_code_next [STATES];
  logic [2:0] offset_code      [STATES];
  logic       survivor_clk;

  // offset_code and threshold_last still hold the previous symbol here
  always_comb begin
    logic [2:0] code;
    offset_t    offset;

    for (int target = 0; target < STATES; target++) begin
      code   = smaller_code(path_margin[target], offset_code[predecessor[target]]);
      offset = (target < HALF) ? state_offset[target] : offset_next_state[target - HALF];
      survivor_byte[target]    = {predecessor[target], offset, first_held ? 3'd0 : code};
      offset_code_next[target] =
        group_code[target][order_slot(boundary[predecessor[target]], target)];
    end
  end

  clock_gate u_survivor_gate (
    .clk      (clk),
    .enable   (stage[5]),
    .scan_en  (scan_en),
    .gated_clk(survivor_clk)
  );

  always_ff @(posedge survivor_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int state = 0; state < HALF; state++) begin
        low_byte[state]  <= '0;
        high_byte[state] <= '0;
      end
      threshold_last <= '0;
      for (int target = 0; target < STATES; target++) begin
        offset_code[target] <= '0;
      end
    end else begin
      for (int state = 0; state < HALF; state++) begin
        low_byte[state]  <= survivor_byte[state];
        high_byte[state] <= survivor_byte[HALF + state];
      end
      threshold_last <= threshold_held;
      offset_code    <= offset_code_next;
    end
  end

  // with 4 states each word uses bytes 0 and 1 only
  always_comb begin
    survivor_low  = '0;
    survivor_high = '0;
    for (int state = 0; state < HALF; state++) begin
      survivor_low[8*state +: 8]  = low_byte[state];
      survivor_high[8*state +: 8] = high_byte[state];
    end
  end

  // ---------------------------------------------------------------------------
  // Cycles m+5 to m+9: best state and newest symbol
  // ---------------------------------------------------------------------------

  // One round of the search for the best state runs in each cycle: the first
  // round of each half as its metrics settle, then the rest of the half, then
  // the two leaders. The best state is read only at the end of m+9.
  localparam int PAIR_COUNT = HALF / 2;

  logic [16:0]           pair_value_next   [PAIR_COUNT];
  logic [STATE_BITS-2:0] pair_state_next   [PAIR_COUNT];
  logic [16:0]           leader_pair_value [PAIR_COUNT];
  logic [STATE_BITS-2:0] leader_pair_state [PAIR_COUNT];
  logic [16:0]           leader_value_next;
  logic [STATE_BITS-2:0] leader_state_next;
  logic [16:0]           leader_value      [2];
  logic [STATE_BITS-2:0] leader_state      [2];
  logic                  pair_clk;

  always_comb begin
    logic [16:0]           left_value;
    logic [16:0]           right_value;
    logic [16:0]           round_value [ROUNDS][PAIR_COUNT];
    logic [STATE_BITS-2:0] round_state [ROUNDS][PAIR_COUNT];
    logic                  later;

    for (int entry = 0; entry < PAIR_COUNT; entry++) begin
      left_value  = stage[5] ? path_metric[HALF + 2*entry]     : path_metric[2*entry];
      right_value = stage[5] ? path_metric[HALF + 2*entry + 1] : path_metric[2*entry + 1];
      later       = right_beats(left_value, right_value);
      pair_value_next[entry] = later ? right_value : left_value;
      pair_state_next[entry] = (STATE_BITS-1)'(later ? 2*entry + 1 : 2*entry);
    end

    for (int entry = 0; entry < PAIR_COUNT; entry++) begin
      round_value[0][entry] = leader_pair_value[entry];
      round_state[0][entry] = leader_pair_state[entry];
    end
    for (int round = 1; round < ROUNDS - 1; round++) begin
      for (int entry = 0; entry < (PAIR_COUNT >> round); entry++) begin
        later = right_beats(round_value[round-1][2*entry], round_value[round-1][2*entry+1]);
        round_value[round][entry] = later ? round_value[round-1][2*entry+1]
                                          : round_value[round-1][2*entry];
        round_state[round][entry] = later ? round_state[round-1][2*entry+1]
                                          : round_state[round-1][2*entry];
      end
    end
    leader_value_next = round_value[ROUNDS-2][0];
    leader_state_next = round_state[ROUNDS-2][0];
  end

  clock_gate u_pair_gate (
    .clk      (clk),
    .enable   (stage[4] || stage[5]),
    .scan_en  (scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < PAIR_COUNT; entry++) begin
        leader_pair_value[entry] <= '0;
        leader_pair_state[entry] <= '0;
      end
    end else begin
      leader_pair_value <= pair_value_next;
      leader_pair_state <= pair_state_next;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_leader

    logic [16:0]           value;
    logic [STATE_BITS-2:0] state;
    logic                  leader_clk;

    clock_gate u_leader_gate (
      .clk      (clk),
      .enable   (stage[5 + half]),
      .scan_en  (scan_en),
      .gated_clk(leader_clk)
    );

    always_ff @(posedge leader_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
        state <= '0;
      end else begin
        value <= leader_value_next;
        state <= leader_state_next;
      end
    end

    assign leader_value[half] = value;
    assign leader_state[half] = state;

  end

  state_t best_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_state <= '0;
    end else if (stage[7]) begin
      best_state <= right_beats(leader_value[0], leader_value[1]) ? {1'b1, leader_state[1]}
                                                                  : {1'b0, leader_state[0]};
    end
  end

  // loaded at the end of the cycle after survivor_write
  state_t newest_best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_best   <= '0;
      newest_margin <= '0;
    end else if (start) begin
      newest_best   <= '0;
      newest_margin <= '0;
    end else if (stage[8]) begin
      newest_best   <= best_state;
      newest_margin <= offset_code[best_state];
    end
  end

  assign newest_state = 3'(newest_best);

endmodule
