// -----------------------------------------------------------------------------
// correlator.sv : branch metrics from slot counts and kernel row
// -----------------------------------------------------------------------------

module correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,

  // complete symbol from the slot input
  input  logic         symbol_valid,
  input  logic [167:0] symbol_slots,
  input  logic [2:0]   symbol_dropped,

  // kernel row of that symbol
  input  logic         row_valid,
  input  logic [63:0]  row,

  // metrics to the trellis
  output logic         metrics_valid,
  output logic [479:0] branch_metrics,
  output logic [11:0]  metrics_penalty,
  output logic [11:0]  metrics_threshold,
  output logic [2:0]   metrics_dropped
);

  // ---------------------------------------------------------------------------
  // Held symbols
  // ---------------------------------------------------------------------------

  // A symbol waits seven cycles for its row and the next one can arrive after
  // five, so two entries are used in turn. Each keeps slots -2 to 33 and d.
  logic [146:0] held_symbol [2];
  logic         write_select;
  logic         read_select;
  logic         row_accept;
  logic [5:0]   stage;

  // Rows come in symbol order, one for each held symbol, because a start also
  // clears the flux estimator and the fetch. A row in the start cycle itself
  // still belongs to the old stream.
  assign row_accept = row_valid && !start;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry

    logic [146:0] contents;
    logic         entry_clk;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (symbol_valid && write_select == entry),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        contents <= '0;
      end else begin
        contents <= {symbol_dropped, symbol_slots[143:0]};
      end
    end

    assign held_symbol[entry] = contents;

  end

  // The read side stays on one entry until its last window is loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      read_select  <= 1'b0;
    end else if (start) begin
      write_select <= 1'b0;
      read_select  <= 1'b0;
    end else begin
      if (symbol_valid) begin
        write_select <= !write_select;
      end
      if (stage[2]) begin
        read_select <= !read_select;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // stage[i] is high in cycle r+1+i after the row cycle r
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (start) begin
      stage <= '0;
    end else begin
      stage <= {stage[4:0], row_accept};
    end
  end

  assign metrics_valid = stage[5];

  // ---------------------------------------------------------------------------
  // Row and slot window
  // ---------------------------------------------------------------------------

  logic [2:0]  dropped_held;
  logic        row_clk;

  clock_gate u_row_gate (
    .clk      (clk),
    .enable   (row_accept),
    .scan_en  (scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_held <= '0;
    end else begin
      dropped_held <= held_symbol[read_select][146:144];
    end
  end

  // Group g of eight metrics needs slots 8g-2 to 8g+9, and its sums start a
  // cycle before its metric register loads. The window therefore holds a
  // group one cycle ahead, group 0 of the entry at read_select already before
  // the row. It is loaded again after a symbol is stored and after the last
  // group, since that entry or read_select may then have changed.
  logic        symbol_stored;
  logic [1:0]  window_group;
  logic [47:0] window_source;
  logic [47:0] window;
  logic        window_load;
  logic        window_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_stored <= 1'b0;
    end else begin
      symbol_stored <= symbol_valid;
    end
  end

  assign window_load  = symbol_stored || row_accept || stage[0] || stage[1] || stage[3];
  assign window_group = {stage[0] || stage[1], row_accept || stage[1]};

  always_comb begin
    case (window_group)
      2'd0:    window_source = held_symbol[read_select][47:0];
      2'd1:    window_source = held_symbol[read_select][79:32];
      2'd2:    window_source = held_symbol[read_select][111:64];
      default: window_source = held_symbol[read_select][143:96];
    endcase
  end

  clock_gate u_window_gate (
    .clk      (clk),
    .enable   (window_load),
    .scan_en  (scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= window_source;
    end
  end

  // ---------------------------------------------------------------------------
  // Weighted sums
  // ---------------------------------------------------------------------------

  // The fetch loads a row only every fifth cycle or later, so the row of cycle
  // r stays on the port through cycle r+4. The taps and fields are read there
  // without a copy, group 0 from the row cycle on.
  logic [7:0] tap    [5];
  logic [9:0] triple [5];

  for (genvar index = 0; index < 5; index++) begin : g_tap
    assign tap[index]    = row[8*index +: 8];
    assign triple[index] = 10'(tap[index]) + {1'b0, tap[index], 1'b0};
  end

  // two bits of a count select none, one, two or three times a tap
  function automatic logic [9:0] multiple(input logic [7:0] weight, input logic [9:0] thrice,
                                          input logic [1:0] digit);
    case (digit)
      2'd0:    return 10'd0;
      2'd1:    return 10'(weight);
      2'd2:    return {1'b0, weight, 1'b0};
      default: return thrice;
    endcase
  endfunction

  logic [3:0]  count [12];
  logic [95:0] lower_next;
  logic [95:0] upper_next;

  for (genvar slot = 0; slot < 12; slot++) begin : g_count
    assign count[slot] = window[4*slot +: 4];
  end

  // first cycle: sums over count bits 1:0 and over bits 3:2
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      lower_next[12*position +: 12] = '0;
      upper_next[12*position +: 12] = '0;
      for (int index = 0; index < 5; index++) begin
        lower_next[12*position +: 12] = lower_next[12*position +: 12]
          + 12'(multiple(tap[index], triple[index], count[position + index][1:0]));
        upper_next[12*position +: 12] = upper_next[12*position +: 12]
          + 12'(multiple(tap[index], triple[index], count[position + index][3:2]));
      end
    end
  end

  logic [95:0] lower_sum;
  logic [95:0] upper_sum;
  logic        sums_load;
  logic        sums_clk;

  assign sums_load = row_accept || stage[0] || stage[1] || stage[2];

  clock_gate u_sums_gate (
    .clk      (clk),
    .enable   (sums_load),
    .scan_en  (scan_en),
    .gated_clk(sums_clk)
  );

  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_sum <= '0;
      upper_sum <= '0;
    end else begin
      lower_sum <= lower_next;
      upper_sum <= upper_next;
    end
  end

  // second cycle: the metrics
  logic [119:0] group_sum;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      group_sum[15*position +: 15] = 15'(lower_sum[12*position +: 12])
                                   + {1'b0, upper_sum[12*position +: 12], 2'b00};
    end
  end

  // ---------------------------------------------------------------------------
  // Metric registers
  // ---------------------------------------------------------------------------

  for (genvar group = 0; group < 4; group++) begin : g_group

    logic [119:0] metrics;
    logic         group_clk;

    clock_gate u_group_gate (
      .clk      (clk),
      .enable   (stage[group]),
      .scan_en  (scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        metrics <= '0;
      end else begin
        metrics <= group_sum;
      end
    end

    assign branch_metrics[120*group +: 120] = metrics;

  end

  // ---------------------------------------------------------------------------
  // Row fields
  // ---------------------------------------------------------------------------

  // The fetch can load the next row before metrics_valid, so the fields are
  // copied along with the last group.
  logic field_clk;

  clock_gate u_field_gate (
    .clk      (clk),
    .enable   (stage[3]),
    .scan_en  (scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      metrics_penalty   <= '0;
      metrics_threshold <= '0;
      metrics_dropped   <= '0;
    end else begin
      metrics_penalty   <= row[51:40];
      metrics_threshold <= row[63:52];
      metrics_dropped   <= dropped_held;
    end
  end

endmodule
