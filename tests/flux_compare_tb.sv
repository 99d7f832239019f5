// -----------------------------------------------------------------------------
// flux_compare_tb.sv : flux estimator against release 1.3 under random inputs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module flux_compare_tb;

  localparam int SEGMENTS         = 6000;
  localparam int RESET_SPACING    = 1500;
  localparam int SHOWN_LINES      = 12;
  localparam int STOP_DIFFERENCES = 40;

  // count styles
  localparam int SPARSE     = 0;
  localparam int UNIFORM    = 1;
  localparam int PULSE      = 2;
  localparam int BACKGROUND = 3;
  localparam int UPPER      = 4;
  localparam int SATURATED  = 5;

  // ---------------------------------------------------------------------------
  // Clock and inputs
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;

  initial begin
    forever #5.0 clk = ~clk;
  end

  // The reset starts high so that its assertion is an edge for every
  // register, including those on gated clocks.
  logic         rst_n         = 1'b1;
  logic         start         = 1'b0;
  logic [2:0]   average_shift = 3'd4;
  logic         symbol_valid  = 1'b0;
  logic [167:0] symbol_slots  = '0;

  // ---------------------------------------------------------------------------
  // Release 1.3 and present flux estimator
  // ---------------------------------------------------------------------------

  logic        release_regime_valid;
  logic [8:0]  release_regime;
  logic [15:0] release_signal;
  logic [12:0] release_background;
  logic        present_regime_valid;
  logic [8:0]  present_regime;
  logic [15:0] present_signal;
  logic [12:0] present_background;

  flux_estimator_release reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .average_shift     (average_shift),
    .symbol_valid      (symbol_valid),
    .symbol_slots      (symbol_slots),
    .regime_valid      (release_regime_valid),
    .regime            (release_regime),
    .signal_average    (release_signal),
    .background_average(release_background)
  );

  flux_estimator present (
    .clk               (clk),
    .rst_n             (rst_n),
    .sram_rst_n        (rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .average_shift     (average_shift),
    .symbol_valid      (symbol_valid),
    .symbol_slots      (symbol_slots),
    .regime_valid      (present_regime_valid),
    .regime            (present_regime),
    .signal_average    (present_signal),
    .background_average(present_background)
  );

  // ---------------------------------------------------------------------------
  // Output comparison
  // ---------------------------------------------------------------------------

  bit          reset_seen  = 1'b0;
  int unsigned cycles      = 0;
  int unsigned symbols     = 0;
  int unsigned starts      = 0;
  int unsigned differences = 0;
  int unsigned shown       = 0;

  task automatic compare_port(string name, logic [15:0] present_value, logic [15:0] release_value,
                              inout bit differs);
    if (present_value !== release_value) begin
      differs = 1'b1;
      if (shown < SHOWN_LINES) begin
        shown++;
        $display("flux_compare:   cycle %0d (%0.1f ns): %s 0x%h, release 1.3 0x%h",
                 cycles, $realtime, name, present_value, release_value);
      end
    end
  endtask

  // Inputs change just after the rising edge, so the falling edge sees
  // settled outputs.
  always @(negedge clk) begin
    bit differs;

    if (!rst_n) reset_seen = 1'b1;
    if (reset_seen) begin
      differs = 1'b0;
      compare_port("regime_valid", 16'(present_regime_valid), 16'(release_regime_valid), differs);
      compare_port("regime", 16'(present_regime), 16'(release_regime), differs);
      compare_port("signal_average", present_signal, release_signal, differs);
      compare_port("background_average", 16'(present_background), 16'(release_background), differs);
      if (differs) differences++;
      cycles++;
      if (rst_n && start) starts++;
      if (rst_n && symbol_valid) symbols++;
    end
  end

  // ---------------------------------------------------------------------------
  // Upper half sums
  // ---------------------------------------------------------------------------

  // A symbol counts once its sums reach the accumulators, that is when no
  // start or reset comes in the cycle after its symbol_valid.
  int unsigned upper_symbols   = 0;
  int unsigned upper_signal    = 0;
  int          pending_upper   = -1;
  int          pending_signal  = 0;

  always @(negedge clk) begin
    int upper_sum;
    int data_sum;
    int guard_sum;

    if (rst_n && !start && pending_upper >= 128) begin
      upper_symbols++;
      if (pending_signal > 0) upper_signal++;
    end
    pending_upper = -1;

    if (rst_n && symbol_valid) begin
      upper_sum = 0;
      data_sum  = 0;
      guard_sum = 0;
      for (int slot = 0; slot < 32; slot++) begin
        data_sum += int'(symbol_slots[4*(slot+2) +: 4]);
        if (slot >= 16) upper_sum += int'(symbol_slots[4*(slot+2) +: 4]);
      end
      for (int slot = 34; slot < 38; slot++) begin
        guard_sum += int'(symbol_slots[4*(slot+2) +: 4]);
      end
      pending_upper  = upper_sum;
      pending_signal = data_sum - 8 * guard_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int unsigned seed        = 1;
  int          count_style = UNIFORM;
  int          level       = 0;
  int          spacing     = 5;
  int          since_valid = 5;
  int          since_start = 5;
  bit          started     = 1'b0;
  int unsigned resets      = 0;

  function automatic logic [3:0] slot_count(int slot, int pulse);
    bit guard;

    guard = (slot >= 32);
    case (count_style)
      SPARSE:     return ($urandom_range(0, 9) == 0) ? 4'($urandom_range(1, 3)) : 4'd0;
      UNIFORM:    return 4'($urandom_range(0, 15));
      PULSE: begin
        if (slot == pulse) return 4'($urandom_range(8, 15));
        if (slot == pulse - 1 || slot == pulse + 1) return 4'($urandom_range(0, 8));
        return 4'($urandom_range(0, 1));
      end
      BACKGROUND: return 4'($urandom_range((level > 0) ? level - 1 : 0, (level < 15) ? level + 1 : 15));
      UPPER: begin
        if (guard) return 4'($urandom_range(0, 3));
        if (slot >= 16) return 4'($urandom_range(8, 15));
        return 4'($urandom_range(0, 15));
      end
      default:    return (level == 15) ? 4'd15 : 4'($urandom_range(12, 15));
    endcase
  endfunction

  // slots -2 and -1 come ahead of the data slots
  task automatic put_symbol();
    int pulse;

    pulse = $urandom_range(0, 31);
    symbol_valid <= 1'b1;
    for (int slot = -2; slot < 40; slot++) begin
      symbol_slots[4*(slot+2) +: 4] <= slot_count(slot, pulse);
    end
  endtask

  // The release reads the average shift in every cycle, the present
  // estimator only at a start. The control registers load the shift and
  // raise start from one write, so it changes only in a start cycle.
  task automatic put_start();
    start <= 1'b1;
    if ($urandom_range(0, 3) != 0) average_shift <= 3'($urandom_range(0, 7));
    since_start = 0;
    started     = 1'b1;
  endtask

  // Resets are asserted between edges, and released with the inputs just
  // after an edge. The control registers reset the shift to 4, and no
  // symbol comes before the first start.
  task automatic apply_reset();
    #2.0;
    rst_n         = 1'b0;
    start         = 1'b0;
    symbol_valid  = 1'b0;
    symbol_slots  = '0;
    average_shift = 3'd4;
    started       = 1'b0;
    resets++;
    repeat ($urandom_range(1, 4)) @(posedge clk);
    rst_n <= 1'b1;
    since_valid = 5;
    since_start = 5;
  endtask

  // One cycle. A start comes once in start_odds cycles (never for 0), at
  // least 2 cycles after the last and never with a symbol. A symbol comes when
  // wanted, spacing cycles after the last and at least 5 cycles after a
  // start, which is the earliest that the slot input can complete one.
  task automatic next_cycle(bit want_symbol, int start_odds, output bit put);
    @(posedge clk);
    since_valid++;
    since_start++;
    start        <= 1'b0;
    symbol_valid <= 1'b0;
    put = 1'b0;

    if (start_odds > 0 && since_start >= 2 && $urandom_range(1, start_odds) == 1) begin
      put_start();
    end else if (want_symbol && started && since_valid >= spacing && since_start >= 5) begin
      put_symbol();
      since_valid = 0;
      put = 1'b1;
    end
  endtask

  task automatic choose_style();
    count_style = $urandom_range(SPARSE, SATURATED);
    level       = $urandom_range(0, 15);
    if (count_style == SATURATED && $urandom_range(0, 1) == 0) level = 15;
  endtask

  // A segment is a stretch of symbols of one count style at one spacing,
  // mostly exactly 5 cycles, and an idle gap, often with a start ahead of it.
  task automatic run_segment();
    int length;
    bit put;

    choose_style();
    spacing = ($urandom_range(0, 3) == 0) ? $urandom_range(6, 12) : 5;
    if (!started || $urandom_range(0, 2) == 0) begin
      do next_cycle(1'b0, 1, put); while (since_start != 0);
    end

    length = $urandom_range(1, 60);
    for (int symbol = 0; symbol < length && differences < STOP_DIFFERENCES; symbol++) begin
      do next_cycle(1'b1, 800, put); while (!put);
    end
    repeat ($urandom_range(0, 30)) next_cycle(1'b0, 60, put);
  endtask

  initial begin
    bit put;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    #1.0;
    rst_n = 1'b0;
    resets++;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (differences >= STOP_DIFFERENCES) break;
      if (segment % RESET_SPACING == RESET_SPACING / 2) apply_reset();
      run_segment();
    end

    // drain the last symbol
    repeat (8) next_cycle(1'b0, 0, put);
    @(negedge clk);

    $display("flux_compare: seed %0d, %0d resets", seed, resets);
    $display("flux_compare: %0d symbols with an upper data sum of 128 or more, %0d of them with signal",
             upper_symbols, upper_signal);
    if (differences > 0) begin
      $display("flux_compare: FAIL, %0d cycles, %0d symbols, %0d starts, %0d cycles differ",
               cycles, symbols, starts, differences);
      $error("flux estimator outputs differ from release 1.3");
    end else if (upper_signal == 0) begin
      $display("flux_compare: FAIL, %0d cycles, %0d symbols, %0d starts, no symbol with signal and an upper data sum of 128 or more",
               cycles, symbols, starts);
      $error("upper data sums of 128 or more never reached");
    end else begin
      $display("flux_compare: PASS, %0d cycles, %0d symbols", cycles, symbols);
    end
    $finish;
  end

endmodule
