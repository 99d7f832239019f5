// -----------------------------------------------------------------------------
// slot_input.sv : slot beat framing into complete symbols
// -----------------------------------------------------------------------------

module slot_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         start,

  input  logic         slot_valid,
  input  logic         slot_first,
  input  logic [31:0]  slot_counts,

  output logic         symbol_valid,
  output logic [167:0] symbol_slots,
  output logic [2:0]   symbol_dropped,
  output logic         short_event,
  output logic         extra_event
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_first;
  logic [31:0] beat_counts;

  // The first flag and the counts are read only with beat_valid, so they
  // load only with a beat, and the valid loads only to rise or to fall. The
  // port registers then all sit behind gates, as the matched clock group of
  // the binner needs.
  logic valid_load;
  logic valid_clk;
  logic counts_clk;

  assign valid_load = slot_valid | beat_valid;

  clock_gate u_valid_gate (
    .clk      (clk),
    .enable   (valid_load),
    .scan_en  (scan_en),
    .gated_clk(valid_clk)
  );

  clock_gate u_counts_gate (
    .clk      (clk),
    .enable   (slot_valid),
    .scan_en  (scan_en),
    .gated_clk(counts_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= slot_valid;
    end
  end

  always_ff @(posedge counts_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_first  <= 1'b0;
      beat_counts <= '0;
    end else begin
      beat_first  <= slot_first;
      beat_counts <= slot_counts;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  logic [2:0] held_count;
  logic [2:0] dropped;
  logic [7:0] tail;

  // start clears the framing state before the beat of its own cycle is taken
  logic [2:0] held_now;
  logic [2:0] dropped_now;
  logic [7:0] tail_now;

  assign held_now    = start ? 3'd0 : held_count;
  assign dropped_now = start ? 3'd0 : dropped;
  assign tail_now    = start ? 8'd0 : tail;

  logic taken;
  logic marker_beat;
  logic extra_beat;
  logic middle_beat;
  logic last_beat;

  // a beat is taken by the enable of the cycle it spends in the port register
  assign taken       = beat_valid & enable;
  assign marker_beat = taken & beat_first;
  assign extra_beat  = taken & ~beat_first & (held_now == 3'd0);
  assign middle_beat = taken & ~beat_first & (held_now != 3'd0) & (held_now != 3'd4);
  assign last_beat   = taken & ~beat_first & (held_now == 3'd4);

  logic short_symbol;

  assign short_symbol = marker_beat & (held_now != 3'd0);

  // beats dropped since the last complete symbol, saturated at 7
  logic [3:0] dropped_sum;
  logic [2:0] dropped_next;

  assign dropped_sum = {1'b0, dropped_now}
                     + (short_symbol ? {1'b0, held_now} : 4'd0)
                     + (extra_beat ? 4'd1 : 4'd0);

  always_comb begin
    if (last_beat) begin
      dropped_next = 3'd0;
    end else if (dropped_sum[3]) begin
      dropped_next = 3'd7;
    end else begin
      dropped_next = dropped_sum[2:0];
    end
  end

  logic tail_load;
  logic tail_clk;

  assign tail_load = taken | start;

  clock_gate u_tail_gate (
    .clk      (clk),
    .enable   (tail_load),
    .scan_en  (scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (taken) begin
      tail <= beat_counts[31:24];
    end else begin
      tail <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
      dropped    <= '0;
    end else begin
      dropped <= dropped_next;
      if (!enable || last_beat) begin
        held_count <= 3'd0;
      end else if (marker_beat) begin
        held_count <= 3'd1;
      end else if (middle_beat) begin
        held_count <= held_now + 3'd1;
      end else begin
        held_count <= held_now;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held beats
  // ---------------------------------------------------------------------------

  // beat 0 carries slots -2 and -1 from the beat taken before it
  logic [39:0] first_held;
  logic        first_clk;

  clock_gate u_first_gate (
    .clk      (clk),
    .enable   (marker_beat),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_held <= '0;
    end else begin
      first_held <= {beat_counts, tail_now};
    end
  end

  logic [31:0] beat_held [1:3];

  for (genvar beat = 1; beat <= 3; beat++) begin : g_beat
    logic        beat_load;
    logic        beat_clk;
    logic [31:0] value;

    assign beat_load = middle_beat & (held_now == beat);

    clock_gate u_gate (
      .clk      (clk),
      .enable   (beat_load),
      .scan_en  (scan_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= beat_counts;
      end
    end

    assign beat_held[beat] = value;
  end

  // ---------------------------------------------------------------------------
  // Symbol output
  // ---------------------------------------------------------------------------

  logic symbol_clk;

  clock_gate u_symbol_gate (
    .clk      (clk),
    .enable   (last_beat),
    .scan_en  (scan_en),
    .gated_clk(symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_slots   <= '0;
      symbol_dropped <= '0;
    end else begin
      symbol_slots   <= {beat_counts, beat_held[3], beat_held[2], beat_held[1], first_held};
      symbol_dropped <= dropped_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      short_event  <= 1'b0;
      extra_event  <= 1'b0;
    end else begin
      symbol_valid <= last_beat;
      short_event  <= short_symbol;
      extra_event  <= extra_beat;
    end
  end

endmodule
