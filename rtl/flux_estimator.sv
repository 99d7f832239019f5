// -----------------------------------------------------------------------------
// flux_estimator.sv : signal and background averages, regime
// -----------------------------------------------------------------------------

module flux_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   average_shift,

  input  logic         symbol_valid,
  input  logic [167:0] symbol_slots,

  output logic         regime_valid,
  output logic [8:0]   regime,
  output logic [15:0]  signal_average,
  output logic [12:0]  background_average
);

  // ---------------------------------------------------------------------------
  // Photon sums
  // ---------------------------------------------------------------------------

  // slot i sits at bit 4 * (i + 2)
  logic [127:0] data_slots;
  logic [15:0]  guard_slots;

  assign data_slots  = symbol_slots[8 +: 128];
  assign guard_slots = symbol_slots[4*(34+2) +: 16];

  // The data slots are summed in halves, which the accumulator cycle adds.
  logic [7:0] lower_total;
  logic [7:0] upper_total;
  logic [5:0] guard_total;

  always_comb begin
    lower_total = '0;
    upper_total = '0;
    for (int slot = 0; slot < 16; slot++) begin
      lower_total = lower_total + 8'(data_slots[4*slot +: 4]);
      upper_total = upper_total + 8'(data_slots[4*(slot+16) +: 4]);
    end
  end

  always_comb begin
    guard_total = '0;
    for (int slot = 0; slot < 4; slot++) begin
      guard_total = guard_total + 6'(guard_slots[4*slot +: 4]);
    end
  end

  logic [7:0] lower_data_sum;
  logic [7:0] upper_data_sum;
  logic [5:0] background_count;
  logic       sums_valid;
  logic       sums_clk;

  clock_gate u_sums_gate (
    .clk      (clk),
    .enable   (symbol_valid),
    .scan_en  (scan_en),
    .gated_clk(sums_clk)
  );

  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_data_sum   <= '0;
      upper_data_sum   <= '0;
      background_count <= '0;
    end else begin
      lower_data_sum   <= lower_total;
      upper_data_sum   <= upper_total;
      background_count <= guard_total;
    end
  end

  // ---------------------------------------------------------------------------
  // Average shift
  // ---------------------------------------------------------------------------

  // A stream keeps the shift of its start, so the shifters take it from a
  // copy loaded here at the start, not from the control registers. Its reset
  // value differs from theirs, which is harmless because the accumulators
  // stay zero until the first start.
  logic [2:0] stream_shift;
  logic       shift_clk;

  clock_gate u_shift_gate (
    .clk      (clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_shift <= '0;
    end else begin
      stream_shift <= average_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  // the 32 data slots hold eight slots' worth of background per guard slot
  logic [9:0] signal_difference;
  logic [8:0] signal_count;

  assign signal_difference = 10'(lower_data_sum) + 10'(upper_data_sum)
                           - {1'b0, background_count, 3'b000};
  assign signal_count      = signal_difference[9] ? 9'd0 : signal_difference[8:0];

  logic [22:0] signal_accumulator;
  logic [19:0] background_accumulator;
  logic        accumulator_load;
  logic        accumulator_clk;

  assign accumulator_load = sums_valid | start;

  clock_gate u_accumulator_gate (
    .clk      (clk),
    .enable   (accumulator_load),
    .scan_en  (scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_accumulator     <= '0;
      background_accumulator <= '0;
    end else if (start) begin
      signal_accumulator     <= '0;
      background_accumulator <= '0;
    end else begin
      signal_accumulator     <= signal_accumulator - (signal_accumulator >> stream_shift)
                              + {7'd0, signal_count, 7'd0};
      background_accumulator <= background_accumulator - (background_accumulator >> stream_shift)
                              + {7'd0, background_count, 7'd0};
    end
  end

  // ---------------------------------------------------------------------------
  // Regime
  // ---------------------------------------------------------------------------

  // the averages settle at or below 61,440 and 7,680, so the top bits are zero
  logic [15:0] signal_now;
  logic [12:0] background_now;

  assign signal_now     = 16'(signal_accumulator >> stream_shift);
  assign background_now = 13'(background_accumulator >> stream_shift);

  // two steps an octave on signal / 4, the lower step set by the next bit down
  logic [13:0] signal_quarter;
  logic [4:0]  signal_level;

  assign signal_quarter = signal_now[15:2];

  always_comb begin
    signal_level = 5'd0;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (signal_quarter[bit_index]) begin
        signal_level = 5'(2 * bit_index + 1);
        if (bit_index > 0) begin
          signal_level = signal_level + 5'(signal_quarter[bit_index-1]);
        end
      end
    end
  end

  logic [3:0] background_level;

  always_comb begin
    background_level = 4'd0;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (background_now[bit_index]) begin
        background_level = 4'(bit_index + 1);
      end
    end
  end

  logic levels_valid;
  logic regime_load;
  logic regime_clk;

  assign regime_load = levels_valid | start;

  clock_gate u_regime_gate (
    .clk      (clk),
    .enable   (regime_load),
    .scan_en  (scan_en),
    .gated_clk(regime_clk)
  );

  // The regime and its valid flag drive the kernel table port, so the reset
  // that clears them asserts at a clock edge, as that of the port does.
  always_ff @(posedge regime_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      regime <= '0;
    end else if (levels_valid && !start) begin
      regime <= {signal_level, background_level};
    end
  end

  always_ff @(posedge regime_clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_average     <= '0;
      background_average <= '0;
    end else begin
      if (start) begin
        signal_average     <= '0;
        background_average <= '0;
      end else begin
        signal_average     <= signal_now;
        background_average <= background_now;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Valid flags
  // ---------------------------------------------------------------------------

  // A start drops the symbols of the old stream still in flight, because the
  // correlator pairs every row with its oldest held symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid   <= 1'b0;
      levels_valid <= 1'b0;
    end else if (start) begin
      sums_valid   <= 1'b0;
      levels_valid <= 1'b0;
    end else begin
      sums_valid   <= symbol_valid;
      levels_valid <= sums_valid;
    end
  end

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      regime_valid <= 1'b0;
    end else if (start) begin
      regime_valid <= 1'b0;
    end else begin
      regime_valid <= levels_valid;
    end
  end

endmodule
