// -----------------------------------------------------------------------------
// trellis_compare_tb.sv : trellis against release 1.3 under random inputs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module trellis_compare_tb;

  localparam int STATES            = 8;
  localparam int GROUP             = 32 / STATES;
  localparam int MIXED_SEGMENTS    = 5000;
  localparam int BLOCKING_SEGMENTS = 5000;
  localparam int RESET_SPACING     = 2000;
  localparam int SHOWN_LINES       = 12;
  localparam int STOP_DIFFERENCES  = 40;

  // metric, penalty and threshold styles
  localparam int FULL     = 0;
  localparam int SPREAD   = 1;
  localparam int TIES     = 2;
  localparam int EXTREMES = 3;

  // ---------------------------------------------------------------------------
  // Clock and inputs
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;

  initial begin
    forever #5.0 clk = ~clk;
  end

  // The reset starts high so that its assertion is an edge for every
  // register, including those on gated clocks.
  logic         rst_n             = 1'b1;
  logic         start             = 1'b0;
  logic [5:0]   dead_time         = '0;
  logic         metrics_valid     = 1'b0;
  logic [479:0] branch_metrics    = '0;
  logic [11:0]  metrics_penalty   = '0;
  logic [11:0]  metrics_threshold = '0;
  logic [2:0]   metrics_dropped   = '0;

  // ---------------------------------------------------------------------------
  // Release 1.3 and present trellis
  // ---------------------------------------------------------------------------

  logic        release_write;
  logic [31:0] release_low;
  logic [31:0] release_high;
  logic [2:0]  release_state;
  logic [2:0]  release_margin;
  logic        present_write;
  logic [31:0] present_low;
  logic [31:0] present_high;
  logic [2:0]  present_state;
  logic [2:0]  present_margin;

  trellis_release reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .start            (start),
    .dead_time        (dead_time),
    .metrics_valid    (metrics_valid),
    .branch_metrics   (branch_metrics),
    .metrics_penalty  (metrics_penalty),
    .metrics_threshold(metrics_threshold),
    .metrics_dropped  (metrics_dropped),
    .survivor_write   (release_write),
    .survivor_low     (release_low),
    .survivor_high    (release_high),
    .newest_state     (release_state),
    .newest_margin    (release_margin)
  );

  trellis present (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .start            (start),
    .dead_time        (dead_time),
    .metrics_valid    (metrics_valid),
    .branch_metrics   (branch_metrics),
    .metrics_penalty  (metrics_penalty),
    .metrics_threshold(metrics_threshold),
    .metrics_dropped  (metrics_dropped),
    .survivor_write   (present_write),
    .survivor_low     (present_low),
    .survivor_high    (present_high),
    .newest_state     (present_state),
    .newest_margin    (present_margin)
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

  task automatic compare_port(string name, logic [31:0] present_value, logic [31:0] release_value,
                              inout bit differs);
    if (present_value !== release_value) begin
      differs = 1'b1;
      if (shown < SHOWN_LINES) begin
        shown++;
        $display("trellis_compare:   cycle %0d (%0.1f ns): %s 0x%h, release 1.3 0x%h",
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
      compare_port("survivor_write", 32'(present_write), 32'(release_write), differs);
      compare_port("survivor_low", present_low, release_low, differs);
      compare_port("survivor_high", present_high, release_high, differs);
      compare_port("newest_state", 32'(present_state), 32'(release_state), differs);
      compare_port("newest_margin", 32'(present_margin), 32'(release_margin), differs);
      if (differs) differences++;
      cycles++;
      if (rst_n && start) starts++;
      if (rst_n && !start && metrics_valid) symbols++;
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary losses
  // ---------------------------------------------------------------------------

  // A state whose boundary falls inside a group offers its path metric less
  // that group's loss. The release looks the loss up with stage[1] for the
  // lower groups and with stage[2] for the upper ones.
  int unsigned large_losses    = 0;
  int unsigned blocking_losses = 0;
  int unsigned bit6_losses     = 0;

  always @(negedge clk) begin
    logic [5:0]  edge_position;
    logic [11:0] loss;
    int          group;
    int          count;

    if (rst_n && !start && (reference.stage[1] || reference.stage[2])) begin
      for (int state = 0; state < STATES; state++) begin
        edge_position = reference.boundary[state];
        group = int'(edge_position) / GROUP;
        count = int'(edge_position) % GROUP;
        if (count != 0 && (group >= STATES / 2) == reference.stage[2]) begin
          loss = reference.group_loss[group][count];
          if (loss >= 12'd64) begin
            large_losses++;
            if (blocking) blocking_losses++;
          end
          if (loss[6]) bit6_losses++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int unsigned seed            = 1;
  int          metric_style    = FULL;
  int          penalty_style   = FULL;
  int          threshold_style = FULL;
  int          spread          = 255;
  int          spacing         = 5;
  bit          blocking        = 1'b0;
  int          since_valid     = 5;
  int unsigned resets          = 0;

  function automatic logic [14:0] metric_value(logic [14:0] base);
    case (metric_style)
      FULL:     return 15'($urandom);
      SPREAD:   return base + 15'($urandom_range(0, spread));
      TIES:     return ($urandom_range(0, 2) == 0) ? base : base + 15'(64 * $urandom_range(0, 3));
      default:  return ($urandom_range(0, 1) == 0) ? 15'(32767 - $urandom_range(0, 2))
                                                   : 15'($urandom_range(0, 2));
    endcase
  endfunction

  function automatic logic [11:0] field_value(int style, int small_range);
    case (style)
      FULL:    return 12'($urandom);
      SPREAD:  return 12'($urandom_range(0, small_range));
      TIES:    return 12'(64 * $urandom_range(0, small_range / 64));
      default: return ($urandom_range(0, 1) == 0) ? 12'd0 : 12'd4095;
    endcase
  endfunction

  function automatic logic [5:0] dead_time_value();
    if (blocking) begin
      return ($urandom_range(0, 3) == 0) ? 6'($urandom_range(40, 55)) : 6'($urandom_range(56, 63));
    end
    return 6'($urandom);
  endfunction

  // random values on the metric ports outside metrics_valid
  task automatic scramble_ports();
    for (int word = 0; word < 15; word++) begin
      branch_metrics[32*word +: 32] <= $urandom;
    end
    metrics_penalty   <= 12'($urandom);
    metrics_threshold <= 12'($urandom);
    metrics_dropped   <= 3'($urandom);
  endtask

  task automatic put_symbol();
    logic [14:0] base;

    base = 15'($urandom);
    for (int position = 0; position < 32; position++) begin
      branch_metrics[15*position +: 15] <= metric_value(base);
    end
    if (blocking) begin
      metrics_penalty   <= 12'd64 + field_value(penalty_style, 1023);
      metrics_dropped   <= ($urandom_range(0, 4) == 0) ? 3'd1 : 3'd0;
    end else begin
      metrics_penalty   <= field_value(penalty_style, 511);
      metrics_dropped   <= 3'($urandom);
    end
    metrics_threshold <= field_value(threshold_style, 767);
  endtask

  // Resets are asserted between edges, and released with the inputs just
  // after an edge.
  task automatic apply_reset();
    #2.0;
    rst_n         = 1'b0;
    start         = 1'b0;
    metrics_valid = 1'b0;
    resets++;
    repeat ($urandom_range(1, 4)) @(posedge clk);
    rst_n <= 1'b1;
    since_valid = 5;
  endtask

  // One cycle: the start and dead time change at random, and metrics are
  // given when wanted and at least 5 cycles after the last. A start comes
  // once in start_odds cycles, or never for 0.
  task automatic next_cycle(bit want_symbol, int start_odds);
    @(posedge clk);
    start <= (start_odds > 0 && $urandom_range(1, start_odds) == 1);
    if ($urandom_range(0, 199) == 0) dead_time <= dead_time_value();

    since_valid++;
    if (want_symbol && since_valid >= 5) begin
      metrics_valid <= 1'b1;
      put_symbol();
      since_valid = 0;
    end else begin
      metrics_valid <= 1'b0;
      scramble_ports();
    end
  endtask

  task automatic choose_styles();
    metric_style    = $urandom_range(FULL, EXTREMES);
    penalty_style   = $urandom_range(FULL, EXTREMES);
    threshold_style = $urandom_range(FULL, EXTREMES);
    spread          = (1 << $urandom_range(4, 12)) - 1;
    if (blocking) begin
      metric_style  = ($urandom_range(0, 2) == 0) ? TIES : SPREAD;
      penalty_style = $urandom_range(SPREAD, TIES);
      spread        = (1 << $urandom_range(8, 12)) - 1;
    end
  endtask

  // A segment is a stretch of symbols at one spacing, mostly exactly 5
  // cycles, and an idle gap, with new styles and often a start and a new
  // dead time ahead of it.
  task automatic run_segment();
    int length;

    choose_styles();
    spacing = ($urandom_range(0, 3) == 0) ? $urandom_range(6, 9) : 5;
    if ($urandom_range(0, 1) == 0) dead_time <= dead_time_value();
    if ($urandom_range(0, 2) == 0) begin
      @(posedge clk);
      start         <= 1'b1;
      metrics_valid <= 1'b0;
      since_valid++;
    end

    length = $urandom_range(1, 40);
    for (int symbol = 0; symbol < length && differences < STOP_DIFFERENCES; symbol++) begin
      next_cycle(1'b1, 600);
      repeat (spacing - 1) next_cycle(1'b0, 600);
    end
    repeat ($urandom_range(0, 24)) next_cycle(1'b0, 50);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    #1.0;
    rst_n = 1'b0;
    resets++;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    for (int segment = 0; segment < MIXED_SEGMENTS + BLOCKING_SEGMENTS; segment++) begin
      if (differences >= STOP_DIFFERENCES) break;
      blocking = (segment >= MIXED_SEGMENTS);
      if (segment % RESET_SPACING == RESET_SPACING / 2) apply_reset();
      run_segment();
    end

    // drain the last symbol
    repeat (12) next_cycle(1'b0, 0);
    @(negedge clk);

    $display("trellis_compare: seed %0d, %0d resets", seed, resets);
    $display("trellis_compare: %0d boundary groups with a loss of 64 or more, %0d in the blocking phase, %0d with bit 6 set",
             large_losses, blocking_losses, bit6_losses);
    if (differences > 0) begin
      $display("trellis_compare: FAIL, %0d cycles, %0d symbols, %0d starts, %0d cycles differ",
               cycles, symbols, starts, differences);
      $error("trellis outputs differ from release 1.3");
    end else if (blocking_losses == 0) begin
      $display("trellis_compare: FAIL, %0d cycles, %0d symbols, %0d starts, no boundary group with a loss of 64 or more in the blocking phase",
               cycles, symbols, starts);
      $error("blocking with large losses never reached");
    end else begin
      $display("trellis_compare: PASS, %0d cycles, %0d symbols, %0d starts", cycles, symbols, starts);
    end
    $finish;
  end

endmodule
