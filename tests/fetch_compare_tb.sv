// -----------------------------------------------------------------------------
// fetch_compare_tb.sv : x8 kernel fetch against release 1.4 under random inputs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module fetch_compare_tb;

  localparam int TABLE_WORDS   = 1024;
  localparam int SEGMENTS      = 160;
  localparam int MINIMUM_RESET = 16;
  localparam int LONGEST_RESET = 40;
  localparam int RESET_GAP_MIN = 2000;
  localparam int RESET_GAP_MAX = 6000;
  localparam int DONE_TIMEOUT  = 12;
  localparam int HISTORY       = 8;

  typedef struct {
    bit          write;
    logic [9:0]  address;
    logic [31:0] data;
  } access_t;

  // ---------------------------------------------------------------------------
  // Clock and inputs
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;

  initial begin
    forever #5.0 clk = ~clk;
  end

  // The reset starts high so that its assertion is an edge for every
  // register, including those on gated clocks. Each fetch has a request
  // line of its own, because each is held until its own table_done.
  logic        rst_n            = 1'b1;
  logic        start            = 1'b0;
  logic        regime_valid     = 1'b0;
  logic [8:0]  regime           = '0;
  logic        release_request  = 1'b0;
  logic        present_request  = 1'b0;
  logic        table_write      = 1'b0;
  logic [9:0]  table_address    = '0;
  logic [31:0] table_write_data = '0;

  // ---------------------------------------------------------------------------
  // Release 1.4 and present kernel fetch
  // ---------------------------------------------------------------------------

  logic        release_row_valid;
  logic [63:0] release_row;
  logic        release_done;
  logic [31:0] release_read_data;
  logic        present_row_valid;
  logic [63:0] present_row;
  logic        present_done;
  logic [31:0] present_read_data;

  kernel_fetch_release reference (
    .clk             (clk),
    .sram_rst_n      (rst_n),
    .scan_en         (1'b0),
    .start           (start),
    .regime_valid    (regime_valid),
    .regime          (regime),
    .row_valid       (release_row_valid),
    .row             (release_row),
    .table_request   (release_request),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_write_data(table_write_data),
    .table_done      (release_done),
    .table_read_data (release_read_data)
  );

  kernel_fetch present (
    .clk             (clk),
    .sram_rst_n      (rst_n),
    .scan_en         (1'b0),
    .start           (start),
    .regime_valid    (regime_valid),
    .regime          (regime),
    .row_valid       (present_row_valid),
    .row             (present_row),
    .table_request   (present_request),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_write_data(table_write_data),
    .table_done      (present_done),
    .table_read_data (present_read_data)
  );

  // The macro models print every access unless told otherwise.
  defparam reference.u_bank0_low.u_macro.VERBOSE  = 0;
  defparam reference.u_bank0_high.u_macro.VERBOSE = 0;
  defparam reference.u_bank1_low.u_macro.VERBOSE  = 0;
  defparam reference.u_bank1_high.u_macro.VERBOSE = 0;
  defparam present.u_lane0.u_macro.VERBOSE        = 0;
  defparam present.u_lane1.u_macro.VERBOSE        = 0;
  defparam present.u_lane2.u_macro.VERBOSE        = 0;
  defparam present.u_lane3.u_macro.VERBOSE        = 0;

  // ---------------------------------------------------------------------------
  // Host access in flight
  // ---------------------------------------------------------------------------

  // The stimulus opens one access at a time and drops each request after its
  // own table_done. The monitor records the done cycles.
  bit          access_open        = 1'b0;
  access_t     access;
  int          access_issued      = 0;
  int          release_done_cycle = -1;
  int          present_done_cycle = -1;
  logic [31:0] release_answer;

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------

  int unsigned seed       = 1;
  int unsigned cycles     = 0;
  int unsigned fetches    = 0;
  int unsigned rows       = 0;
  int unsigned reads      = 0;
  int unsigned writes     = 0;
  int unsigned late_dones = 0;
  int unsigned abandoned  = 0;
  int unsigned starts     = 0;
  int unsigned resets     = 0;

  function automatic string counts();
    return $sformatf("%0d cycles, %0d fetches, %0d rows compared, %0d host reads, %0d host writes, %0d late dones",
                     cycles, fetches, rows, reads, writes, late_dones);
  endfunction

  // ---------------------------------------------------------------------------
  // Output comparison
  // ---------------------------------------------------------------------------

  bit    reset_seen  = 1'b0;
  bit    reset_ended = 1'b0;
  string history [HISTORY];

  function automatic string cycle_line(int cycle);
    return {$sformatf("cycle %0d: rst_n %b start %b regime_valid %b regime %0d", cycle, rst_n, start,
                      regime_valid, regime),
            $sformatf(" | request %b/%b write %b address 0x%h data 0x%h", release_request, present_request,
                      table_write, table_address, table_write_data),
            $sformatf(" | row_valid %b/%b row 0x%h/0x%h done %b/%b read 0x%h/0x%h", release_row_valid,
                      present_row_valid, release_row, present_row, release_done, present_done,
                      release_read_data, present_read_data)};
  endfunction

  // The first difference ends the run, with the cycles that led to it. Pairs
  // in the history lines are release 1.4 first, then x8.
  task automatic fail(int cycle, string what);
    $display("fetch_compare: FAIL at cycle %0d (%0.1f ns): %s", cycle, $realtime, what);
    for (int back = HISTORY - 1; back >= 0; back--) begin
      if (cycle - back >= 0) $display("fetch_compare:   %s", history[(cycle - back) % HISTORY]);
    end
    $display("fetch_compare: seed %0d, %0d resets, %0d starts, %0d accesses abandoned by a reset",
             seed, resets, starts, abandoned);
    $display("fetch_compare: FAIL, %s", counts());
    $error("x8 kernel fetch differs from release 1.4");
    $finish;
  endtask

  task automatic check_known(int cycle, string name, logic [63:0] value);
    if ($isunknown(value)) fail(cycle, $sformatf("x8 %s is unknown (0x%h)", name, value));
  endtask

  // Inputs change just after the rising edge, so the falling edge sees
  // settled outputs.
  always @(negedge clk) begin
    int cycle;

    if (!rst_n) reset_seen = 1'b1;
    if (reset_seen && rst_n) reset_ended = 1'b1;

    if (reset_seen) begin
      cycle = int'(cycles);
      history[cycle % HISTORY] = cycle_line(cycle);

      // x8 outputs known
      if (reset_ended) begin
        check_known(cycle, "row_valid", 64'(present_row_valid));
        check_known(cycle, "row", present_row);
        check_known(cycle, "table_done", 64'(present_done));
        check_known(cycle, "table_read_data", 64'(present_read_data));
      end

      // rows
      if (present_row_valid !== release_row_valid) begin
        fail(cycle, $sformatf("row_valid differs, x8 %b, release 1.4 %b", present_row_valid, release_row_valid));
      end
      if (release_row_valid === 1'b1) begin
        if (present_row !== release_row) begin
          fail(cycle, $sformatf("row differs, x8 0x%h, release 1.4 0x%h", present_row, release_row));
        end
        rows++;
      end
      if (rst_n && regime_valid && !start) fetches++;

      // host accesses
      if (rst_n) begin
        if (release_done === 1'b1) begin
          if (!access_open || !release_request || release_done_cycle >= 0) begin
            fail(cycle, "release 1.4 table_done with no request waiting");
          end
          release_done_cycle = cycle;
          release_answer     = release_read_data;
        end
        if (present_done === 1'b1) begin
          if (!access_open || !present_request || present_done_cycle >= 0) begin
            fail(cycle, "x8 table_done with no request waiting");
          end
          if (release_done_cycle < 0) begin
            fail(cycle, $sformatf("x8 table_done before release 1.4's, access issued at cycle %0d", access_issued));
          end
          present_done_cycle = cycle;
          if (cycle > release_done_cycle) late_dones++;
          if (!access.write && present_read_data !== release_answer) begin
            fail(cycle, $sformatf("table_read_data of address 0x%h differs, x8 0x%h, release 1.4 0x%h (cycle %0d)",
                                  access.address, present_read_data, release_answer, release_done_cycle));
          end
        end
        if (access_open && release_done_cycle >= 0 && present_done_cycle < 0 && cycle > release_done_cycle) begin
          fail(cycle, $sformatf("x8 table_done more than one cycle after release 1.4's at cycle %0d",
                                release_done_cycle));
        end
        if (access_open && release_done_cycle < 0 && cycle - access_issued > DONE_TIMEOUT) begin
          fail(cycle, $sformatf("no table_done from release 1.4 for the access issued at cycle %0d", access_issued));
        end
      end

      cycles++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // segment settings
  int      spacing     = 5;
  int      host_odds   = 0;
  int      write_odds  = 2;
  int      gap_longest = 4;
  int      aim_odds    = 4;

  // symbol path of the flux estimator, as the bench sees it
  bit         started         = 1'b0;
  int         since_symbol    = 5;
  int         since_start     = 5;
  bit         symbol_valid    = 1'b0;
  bit         sums_valid      = 1'b0;
  bit         levels_valid    = 1'b0;
  logic [8:0] symbol_regime   = '0;
  logic [8:0] sums_regime     = '0;
  logic [8:0] levels_regime   = '0;
  logic [8:0] aimed_row       = '0;
  logic [8:0] hot_rows [4];
  bit         hot             = 1'b0;

  // host side
  access_t queue [$];
  int      since_access    = 1;
  int      access_gap      = 1;
  int      cycles_to_reset = RESET_GAP_MAX;

  function automatic logic [8:0] next_regime();
    return hot ? hot_rows[$urandom_range(0, 3)] : 9'($urandom_range(0, 511));
  endfunction

  task automatic issue(access_t next);
    access             = next;
    access_open        = 1'b1;
    access_issued      = int'(cycles);
    release_done_cycle = -1;
    present_done_cycle = -1;
    table_write      <= next.write;
    table_address    <= next.address;
    table_write_data <= next.data;
    release_request  <= 1'b1;
    present_request  <= 1'b1;
  endtask

  // Reads and writes at random, often of a word of the row that is about to
  // be fetched.
  function automatic access_t random_access();
    access_t next;

    next.write   = ($urandom_range(1, write_odds) == 1);
    next.address = ($urandom_range(1, aim_odds) == 1) ? {aimed_row, 1'($urandom_range(0, 1))}
                                                      : 10'($urandom_range(0, TABLE_WORDS - 1));
    next.data    = $urandom;
    return next;
  endfunction

  // A write that a reset cuts short may reach the table of one fetch and not
  // the other, since the x8 grant can come a cycle later, so it is repeated
  // first after the reset. The reset is asserted between edges and released
  // with the inputs just after an edge, and the extra edge keeps it low for
  // length whole cycles.
  task automatic apply_reset();
    int length;

    #2.0;
    rst_n           = 1'b0;
    start           = 1'b0;
    regime_valid    = 1'b0;
    regime          = '0;
    release_request = 1'b0;
    present_request = 1'b0;
    symbol_valid    = 1'b0;
    sums_valid      = 1'b0;
    levels_valid    = 1'b0;
    started         = 1'b0;
    if (access_open) begin
      abandoned++;
      if (access.write) queue.push_front(access);
      access_open = 1'b0;
    end
    resets++;

    length = $urandom_range(MINIMUM_RESET, LONGEST_RESET);
    repeat (length + 1) @(posedge clk);
    rst_n <= 1'b1;
    since_symbol    = 5;
    since_start     = 5;
    since_access    = 1;
    access_gap      = 1;
    cycles_to_reset = $urandom_range(RESET_GAP_MIN, RESET_GAP_MAX);
  endtask

  // One cycle. A start comes once in start_odds cycles (never for 0), at
  // least 2 cycles after the last and never with a symbol, and at once when
  // a symbol is wanted before the first start. A symbol comes spacing cycles
  // after the last and at least 5 cycles after a start, and its regime_valid
  // three cycles later unless a start comes in between, as in the flux
  // estimator.
  task automatic next_cycle(bit want_symbol, int start_odds, output bit put);
    put = 1'b0;
    @(posedge clk);
    if (cycles_to_reset == 0) begin
      apply_reset();
      return;
    end
    cycles_to_reset--;

    // regime path
    if (start) begin
      sums_valid   = 1'b0;
      levels_valid = 1'b0;
      regime_valid <= 1'b0;
    end else begin
      if (levels_valid) regime <= levels_regime;
      regime_valid <= levels_valid;
      levels_valid  = sums_valid;
      levels_regime = sums_regime;
      sums_valid    = symbol_valid;
      sums_regime   = symbol_regime;
    end

    // start and symbol
    since_symbol++;
    since_start++;
    start <= 1'b0;
    symbol_valid = 1'b0;
    if (since_start >= 2 && ((want_symbol && !started)
                             || (start_odds > 0 && $urandom_range(1, start_odds) == 1))) begin
      start <= 1'b1;
      since_start = 0;
      started     = 1'b1;
      starts++;
    end else if (want_symbol && started && since_symbol >= spacing && since_start >= 5) begin
      symbol_valid  = 1'b1;
      symbol_regime = next_regime();
      aimed_row     = symbol_regime;
      since_symbol  = 0;
      put = 1'b1;
    end

    // host access: the request drops in the cycle after its done
    since_access++;
    if (access_open) begin
      if (release_done_cycle >= 0) release_request <= 1'b0;
      if (present_done_cycle >= 0) present_request <= 1'b0;
      if (release_done_cycle >= 0 && present_done_cycle >= 0) begin
        access_open = 1'b0;
        if (access.write) writes++;
        else reads++;
        since_access = 0;
        access_gap   = $urandom_range(1, gap_longest);
      end
    end
    if (!access_open && since_access >= access_gap) begin
      if (queue.size() > 0) begin
        issue(queue.pop_front());
      end else if (host_odds > 0 && $urandom_range(1, host_odds) == 1) begin
        issue(random_access());
      end
    end
  endtask

  // A table load writes one or both words of a few random rows, back to back.
  task automatic queue_load();
    access_t next;
    int      row;

    repeat ($urandom_range(1, 8)) begin
      row = (hot && $urandom_range(0, 1) == 0) ? int'(hot_rows[$urandom_range(0, 3)]) : $urandom_range(0, 511);
      for (int word = 0; word < 2; word++) begin
        if (word == 0 || $urandom_range(0, 3) != 0) begin
          next.write   = 1'b1;
          next.address = 10'({row, 1'(word)});
          next.data    = $urandom;
          queue.push_back(next);
        end
      end
    end
  endtask

  // A segment is a stretch of symbols at one spacing, mostly exactly 5
  // cycles, with host accesses at one rate, and an idle gap, often with a
  // start ahead of it. Some segments fetch only four rows, and some load
  // rows of the table while they run.
  task automatic run_segment();
    int length;
    bit put;

    spacing     = ($urandom_range(0, 3) == 0) ? $urandom_range(6, 12) : 5;
    host_odds   = $urandom_range(0, 8);
    write_odds  = $urandom_range(1, 4);
    gap_longest = $urandom_range(1, 8);
    aim_odds    = $urandom_range(1, 6);
    hot         = ($urandom_range(0, 3) == 0);
    foreach (hot_rows[index]) hot_rows[index] = 9'($urandom_range(0, 511));

    if (!started || $urandom_range(0, 2) == 0) begin
      do next_cycle(1'b0, 1, put); while (since_start != 0);
    end
    if ($urandom_range(0, 3) == 0) queue_load();

    length = $urandom_range(1, 60);
    for (int symbol = 0; symbol < length; symbol++) begin
      do next_cycle(1'b1, 300, put); while (!put);
    end
    repeat ($urandom_range(0, 30)) next_cycle(1'b0, 60, put);
  endtask

  initial begin
    access_t load;
    bit      put;
    string   missing;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    #1.0;
    rst_n = 1'b0;
    resets++;
    repeat ($urandom_range(MINIMUM_RESET, LONGEST_RESET) + 1) @(posedge clk);
    rst_n <= 1'b1;

    // Both tables start unknown, so every word is written first.
    for (int address = 0; address < TABLE_WORDS; address++) begin
      load.write   = 1'b1;
      load.address = 10'(address);
      load.data    = $urandom;
      queue.push_back(load);
    end
    host_odds       = 0;
    gap_longest     = 1;
    cycles_to_reset = $urandom_range(RESET_GAP_MIN, RESET_GAP_MAX);
    while (queue.size() > 0 || access_open) next_cycle(1'b0, 0, put);

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      run_segment();
    end

    // drain the last fetch and access
    host_odds = 0;
    while (queue.size() > 0 || access_open) next_cycle(1'b0, 0, put);
    repeat (8) next_cycle(1'b0, 0, put);
    @(negedge clk);

    $display("fetch_compare: seed %0d, %0d resets, %0d starts, %0d accesses abandoned by a reset",
             seed, resets, starts, abandoned);
    missing = "";
    if (rows == 0)       missing = {missing, " rows"};
    if (reads == 0)      missing = {missing, " host reads"};
    if (writes == 0)     missing = {missing, " host writes"};
    if (late_dones == 0) missing = {missing, " late dones"};
    if (resets < 2)      missing = {missing, " resets after the first"};
    if (missing != "") begin
      $display("fetch_compare: FAIL, %s, none of:%s", counts(), missing);
      $error("the stimulus missed a case");
    end else begin
      $display("fetch_compare: PASS, %s", counts());
    end
    $finish;
  end

endmodule
