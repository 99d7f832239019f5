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
  logic             beats_clk;

  always_comb begin
    compare_penalty = stage[0] ? penalty : metrics_penalty;
    for (int position = 0; position < 16; position++) begin
      compare_metric[position] = stage[0] ? upper_metric[position]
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
  logic [11:0] group_loss   [STATES][1:GROUP-1];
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

        if (count != 0) begin
          loss_next[group][count] = 12'(best_metric[0] - best_metric[count]
                                        + (best_blocked ? 15'(penalty) : 15'd0));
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
    logic [11:0] bank_loss   [HALF][1:GROUP-1];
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
          for (int count = 1; count < GROUP; count++) begin
            bank_loss[group][count] <= '0;
          end
          for (int count = 0; count < GROUP; count++) begin
            bank_offset[group][count] <= '0;
            bank_code[group][count]   <= '0;
          end
        end
      end else begin
        bank_base   <= base_next;
        bank_loss   <= loss_next;
        bank_offset <= offset_next;
        bank_code   <= code_next;
      end
    end

    for (genvar group = 0; group < HALF; group++) begin : g_group
      assign group_base[HALF*half + group]   = bank_base[group];
      assign group_loss[HALF*half + group]   = bank_loss[group];
      assign group_offset[HALF*half + group] = bank_offset[group];
      assign group_code[HALF*half + group]   = bank_code[group];
    end

  end

  // ---------------------------------------------------------------------------
  // Cycle m+1: blocking boundaries
  // ---------------------------------------------------------------------------

  // k(s, g) = min(G, max(0, x_s - G*g)) with x_s = D - 39 - 8d + q_s, so x_s
  // clamped to 0 to 32 marks one boundary per state: groups below it are
  // fully blocked, the group at it has x_s mod G blocked, and later groups
  // none. The first symbol after start has x_s = 0.
  logic [5:0]  boundary_next [STATES];
  logic [5:0]  boundary      [STATES];
  offset_t     state_offset  [STATES];
  logic [11:0] threshold_held;
  logic        first_held;
  logic        boundary_clk;

  always_comb begin
    logic signed [8:0] reach;

    for (int state = 0; state < STATES; state++) begin
      reach = signed'({3'b000, dead_time})
            + signed'({4'b0000, state_t'(state), state_offset[state]})
            - signed'({3'b000, dropped, 3'b000})
            - 9'sd39;
      if (first_symbol || reach <= 9'sd0) begin
        boundary_next[state] = '0;
      end else if (reach >= 9'sd32) begin
        boundary_next[state] = 6'd32;
      end else begin
        boundary_next[state] = reach[5:0];
      end
    end
  end

  clock_gate u_boundary_gate (
    .clk      (clk),
    .enable   (stage[0]),
    .scan_en  (scan_en),
    .gated_clk(boundary_clk)
  );

  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_held <= '0;
      first_held     <= 1'b0;
    end else begin
      threshold_held <= threshold;
      first_held     <= first_symbol;
    end
  end

  // x_s is at most 63 - 39 + G*s + G - 1, so the lowest states never reach
  // 32 and get no register for bit 5.
  for (genvar state = 0; state < STATES; state++) begin : g_boundary

    localparam bit BLOCKS_ALL = (24 + GROUP * (state + 1) - 1 >= 32);

    logic [4:0] low_bits;

    always_ff @(posedge boundary_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_bits <= '0;
      end else begin
        low_bits <= boundary_next[state][4:0];
      end
    end

    if (BLOCKS_ALL) begin : g_wide

      logic top_bit;

      always_ff @(posedge boundary_clk or negedge rst_n) begin
        if (!rst_n) begin
          top_bit <= 1'b0;
        end else begin
          top_bit <= boundary_next[state][5];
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

  // ---------------------------------------------------------------------------
  // Cycles m+2, m+3: candidate terms
  // ---------------------------------------------------------------------------

  // Candidates are compared without V[t][0], which is common to all of a
  // target's candidates and is added back after the select. A state then
  // offers its path metric less P below its boundary group, less the loss at
  // the boundary group, and unchanged above it.
  logic [16:0] path_metric    [STATES];
  logic [16:0] reduced_next   [STATES];
  logic [16:0] partial_next   [STATES];
  logic [16:0] reduced_metric [STATES];
  logic [16:0] partial_metric [STATES];
  logic        add_clk;

  always_comb begin
    logic [11:0] loss;
    int          edge_group;

    for (int state = 0; state < STATES; state++) begin
      edge_group = int'(boundary[state][5:OFFSET_BITS]);
      loss       = '0;
      for (int group = 0; group < HALF; group++) begin
        for (int count = 1; count < GROUP; count++) begin
          if (edge_group == (stage[2] ? HALF + group : group) &&
              int'(boundary[state][OFFSET_BITS-1:0]) == count) begin
            loss = stage[2] ? group_loss[HALF + group][count] : group_loss[group][count];
          end
        end
      end
      reduced_next[state] = path_metric[state] - 17'(penalty);
      partial_next[state] = path_metric[state] - 17'(loss);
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
      for (int state = 0; state < STATES; state++) begin
        reduced_metric[state] <= '0;
        partial_metric[state] <= '0;
      end
    end else begin
      reduced_metric <= reduced_next;
      partial_metric <= partial_next;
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
    int          target_group;
    int          edge_group;

    for (int target = 0; target < HALF; target++) begin
      target_group = stage[3] ? HALF + target : target;
      for (int state = 0; state < STATES; state++) begin
        edge_group = int'(boundary[state][5:OFFSET_BITS]);
        if (target_group < edge_group) begin
          round_value[0][state] = reduced_metric[state];
        end else if (target_group == edge_group) begin
          round_value[0][state] = partial_metric[state];
        end else begin
          round_value[0][state] = path_metric[state];
        end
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

  logic [16:0] metric_next       [HALF];
  state_t      chosen_next       [HALF];
  offset_t     offset_next_state [HALF];
  gap_t        path_gap_next     [HALF];
  state_t      predecessor       [STATES];
  gap_t        path_gap          [STATES];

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

      metric_next[target]   = (later ? finalist_value[target][1] : finalist_value[target][0])
                            + 17'(stage[4] ? group_base[HALF + target] : group_base[target]);
      chosen_next[target]   = later ? {1'b1, finalist_state[target][1]}
                                    : {1'b0, finalist_state[target][0]};
      path_gap_next[target] = smaller_gap(later ? earlier_gap[1] : earlier_gap[0],
                                          match_gap(finalist_value[target][0],
                                                    finalist_value[target][1]));

      if (stage[4]) begin
        offset_next_state[target] =
          group_offset[HALF + target][order_slot(boundary[chosen_next[target]], HALF + target)];
      end else begin
        offset_next_state[target] =
          group_offset[target][order_slot(boundary[chosen_next[target]], target)];
      end
    end
  end

  // path metrics are zero before the first symbol after start
  for (genvar half = 0; half < 2; half++) begin : g_select_bank

    logic [16:0] bank_metric      [HALF];
    state_t      bank_predecessor [HALF];
    offset_t     bank_offset      [HALF];
    gap_t        bank_gap         [HALF];
    logic        select_clk;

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
          bank_offset[target]      <= '0;
          bank_gap[target]         <= '0;
        end
      end else if (start) begin
        for (int target = 0; target < HALF; target++) begin
          bank_metric[target]      <= '0;
          bank_predecessor[target] <= '0;
          bank_offset[target]      <= '0;
          bank_gap[target]         <= '0;
        end
      end else begin
        bank_metric      <= metric_next;
        bank_predecessor <= chosen_next;
        bank_offset      <= offset_next_state;
        bank_gap         <= path_gap_next;
      end
    end

    for (genvar target = 0; target < HALF; target++) begin : g_target
      assign path_metric[HALF*half + target]  = bank_metric[target];
      assign predecessor[HALF*half + target]  = bank_predecessor[target];
      assign state_offset[HALF*half + target] = bank_offset[target];
      assign path_gap[HALF*half + target]     = bank_gap[target];
    end

  end

  // ---------------------------------------------------------------------------
  // Cycle m+6: survivor bytes and best state, first rounds
  // ---------------------------------------------------------------------------

  logic [7:0]  survivor_byte    [STATES];
  logic [7:0]  low_byte         [HALF];
  logic [7:0]  high_byte        [HALF];
  logic [2:0]  offset_code_next [STATES];
  logic [2:0]  offset_code      [STATES];
  logic [11:0] threshold_last;
  logic [16:0]           leader_value_next [2];
  logic [STATE_BITS-2:0] leader_state_next [2];
  logic [16:0]           leader_value      [2];
  logic [STATE_BITS-2:0] leader_state      [2];
  logic        survivor_clk;

  // offset_code and threshold_last still hold the previous symbol here
  always_comb begin
    logic [2:0] code;

    for (int target = 0; target < STATES; target++) begin
      code = smaller_code(margin_code(path_gap[target], threshold_last),
                          offset_code[predecessor[target]]);
      survivor_byte[target]    = {predecessor[target], state_offset[target],
                                  first_held ? 3'd0 : code};
      offset_code_next[target] =
        group_code[target][order_slot(boundary[predecessor[target]], target)];
    end
  end

  always_comb begin
    logic [16:0] round_value [ROUNDS][STATES];
    state_t      round_state [ROUNDS][STATES];
    logic        later;

    for (int state = 0; state < STATES; state++) begin
      round_value[0][state] = path_metric[state];
      round_state[0][state] = state_t'(state);
    end
    for (int round = 1; round < ROUNDS; round++) begin
      for (int entry = 0; entry < (STATES >> round); entry++) begin
        later = right_beats(round_value[round-1][2*entry], round_value[round-1][2*entry+1]);
        round_value[round][entry] = later ? round_value[round-1][2*entry+1]
                                          : round_value[round-1][2*entry];
        round_state[round][entry] = later ? round_state[round-1][2*entry+1]
                                          : round_state[round-1][2*entry];
      end
    end
    for (int entry = 0; entry < 2; entry++) begin
      leader_value_next[entry] = round_value[ROUNDS-1][entry];
      leader_state_next[entry] = round_state[ROUNDS-1][entry][STATE_BITS-2:0];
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
      for (int entry = 0; entry < 2; entry++) begin
        leader_value[entry] <= '0;
        leader_state[entry] <= '0;
      end
    end else begin
      for (int state = 0; state < HALF; state++) begin
        low_byte[state]  <= survivor_byte[state];
        high_byte[state] <= survivor_byte[HALF + state];
      end
      threshold_last <= threshold_held;
      offset_code    <= offset_code_next;
      leader_value   <= leader_value_next;
      leader_state   <= leader_state_next;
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
  // Cycles m+7 to m+9: newest symbol
  // ---------------------------------------------------------------------------

  state_t best_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_state <= '0;
    end else if (stage[6]) begin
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
