// -----------------------------------------------------------------------------
// four_state_tb.sv : four-state demapper against the reference model
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Stimulus
// -----------------------------------------------------------------------------

typedef logic [159:0] slots_t;

class four_state_source;

  int unsigned random_state;

  function new(int seed);
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function bit chance(int per_mille);
    return pick(0, 999) < per_mille;
  endfunction

  function slots_t add_photon(slots_t slots, int slot);
    if (slot >= 0 && slot < 40 && slots[4 * slot +: 4] != 4'hF) slots[4 * slot +: 4] += 1;
    return slots;
  endfunction

  function slots_t add_pulse(slots_t slots, int position, int photons);
    int draw;
    for (int i = 0; i < photons; i++) begin
      draw = pick(0, 99);
      slots = add_photon(slots, position + (draw < 15 ? -1 : draw < 30 ? 1 : draw < 35 ? -2 : draw < 40 ? 2 : 0));
    end
    return slots;
  endfunction

  // Mostly one pulse over background, and now and then two pulses, an
  // empty symbol or counts of any value.
  function slots_t random_symbol(int photons, int rate_per_mille);
    slots_t slots;
    int     kind;
    slots = '0;
    kind = pick(0, 19);
    if (kind == 0) begin
      for (int slot = 0; slot < 40; slot++) slots[4 * slot +: 4] = 4'(next_random());
      return slots;
    end
    if (kind == 1) return slots;
    slots = add_pulse(slots, pick(0, 31), photons);
    if (kind <= 4) slots = add_pulse(slots, pick(0, 31), pick(1, photons));
    for (int slot = 0; slot < 40; slot++)
      if (chance(rate_per_mille)) slots = add_photon(slots, slot);
    return slots;
  endfunction

  // Kernel rows in four styles: a jitter kernel, any 64 bits, equal taps
  // (every group a tie) and a lone centre tap.
  function logic [63:0] random_row();
    logic [7:0] tap;
    case (pick(0, 7))
      0, 1, 2, 3: return {12'(pick(0, 300)), 12'(pick(0, 2500)), 8'(pick(0, 40)), 8'(pick(30, 130)),
                          8'(pick(150, 255)), 8'(pick(30, 130)), 8'(pick(0, 40))};
      4: return {next_random(), next_random()};
      5: begin
        tap = 8'(pick(1, 255));
        return {12'(pick(0, 300)), 12'(pick(0, 4095)), tap, tap, tap, tap, tap};
      end
      default: return {12'(pick(0, 300)), 12'(pick(0, 4095)), 16'h0, 8'(pick(1, 255)), 16'h0};
    endcase
  endfunction

endclass

module four_state_tb;

  import ppm_model_pkg::*;

  localparam int          STATES          = 4;
  localparam int          GROUP           = 32 / STATES;
  localparam real         CORE_PERIOD     = 10.0;
  localparam real         FABRIC_PERIOD   = 20.0;
  localparam int          RESET_LENGTH_NS = 320;
  localparam int          FIXED_SYMBOLS   = 20;
  localparam int          STREAMS         = 5;
  localparam int          STREAM_SYMBOLS  = 150;
  localparam int          MISSING_MARGIN  = 64;
  localparam int          SHOWN_LINES     = 12;
  localparam int          SURVIVOR_WORDS  = 32;
  localparam logic [12:0] TABLE_BASE      = 13'h1000;
  localparam logic [12:0] SURVIVOR_LOW    = 13'h0800;
  localparam logic [12:0] SURVIVOR_HIGH   = 13'h0C00;
  localparam logic [31:0] FIXED_WORD_0    = 32'h4080_0000;
  localparam logic [31:0] FIXED_WORD_1    = 32'h0000_0000;

  // expected first decision of the fixed stream
  localparam logic [4:0]  FIRST_SYMBOL    = 5'd16;
  localparam logic        FIRST_ERASURE   = 1'b0;
  localparam logic [2:0]  FIRST_MARGIN    = 3'd7;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts 3.1 ns late so that no two clock edges coincide.
  initial begin
    #3.1;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  // Resets start high so that their assertion is an edge for every
  // register, including those on gated clocks.
  logic        core_rst_n   = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic        slot_valid   = 1'b0;
  logic        slot_first   = 1'b0;
  logic [31:0] slot_counts  = '0;
  logic        dec_credit   = 1'b0;
  logic        ahb_hsel     = 1'b0;
  logic [12:0] ahb_haddr    = '0;
  logic [1:0]  ahb_htrans   = 2'b00;
  logic        ahb_hwrite   = 1'b0;
  logic [31:0] ahb_hwdata   = '0;
  logic        dec_valid;
  logic [4:0]  dec_symbol;
  logic        dec_erasure;
  logic [2:0]  dec_margin;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  ppm_demapper #(.TRELLIS_STATES(STATES)) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .slot_valid   (slot_valid),
    .slot_first   (slot_first),
    .slot_counts  (slot_counts),
    .dec_valid    (dec_valid),
    .dec_symbol   (dec_symbol),
    .dec_erasure  (dec_erasure),
    .dec_margin   (dec_margin),
    .dec_credit   (dec_credit),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd3),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  ppm_model         model;
  four_state_source source;
  int               seed     = 1;
  int               failures = 0;
  int               shown    = 0;

  function automatic void show(string line);
    if (shown < SHOWN_LINES) begin
      shown++;
      $display("four_state:   %s", line);
    end
  endfunction

  function automatic void fail(string reason);
    failures++;
    show(reason);
  endfunction

  // ---------------------------------------------------------------------------
  // Slot stream
  // ---------------------------------------------------------------------------

  typedef struct packed {
    bit          valid;
    bit          first;
    logic [31:0] counts;
  } beat_t;

  beat_t beat_queue [$];

  // beats of the next stream, queued when the start's effect cycle is known
  beat_t stream_beats [$];

  function automatic void push_beat(bit valid, bit first, logic [31:0] counts);
    stream_beats.push_back('{valid, first, counts});
  endfunction

  function automatic void push_idle(int cycles);
    repeat (cycles) push_beat(1'b0, source.chance(500), source.next_random());
  endfunction

  function automatic void push_symbol(slots_t slots);
    for (int b = 0; b < 5; b++) push_beat(1'b1, b == 0, slots[32 * b +: 32]);
  endfunction

  // ---------------------------------------------------------------------------
  // Decoder credits
  // ---------------------------------------------------------------------------

  // Prompt returns each credit one cycle after its dec_valid. Random mode
  // returns it after 1 to 40 cycles, holds all credits now and then, and
  // adds a stray credit, which the link saturates at 8.
  bit     credit_random  = 1'b0;
  int     credit_delay   = 1;
  longint credit_hold    = -1;
  longint credit_due [$];
  int     stray_credits  = 0;

  function automatic longint credit_cycle(longint now);
    longint due;
    due = now + (credit_random ? source.pick(1, credit_delay) : 1);
    if (credit_due.size() > 0 && credit_due[$] >= due) due = credit_due[$] + 1;
    return due;
  endfunction

  initial begin
    forever begin
      wait (credit_random);
      repeat (source.pick(100, 600)) @(negedge core_clk);
      credit_delay = source.chance(300) ? 40 : 6;
      if (credit_random && source.chance(250)) credit_hold = model.cycle + source.pick(50, 400);
    end
  end

  // ---------------------------------------------------------------------------
  // Decision checker
  // ---------------------------------------------------------------------------

  typedef struct packed {
    longint      cycle;
    logic [4:0]  symbol;
    logic        erasure;
    logic [2:0]  margin;
  } observed_t;

  observed_t observed [$];
  observed_t first_decision;
  decision_t first_expected;
  bit        first_seen         = 1'b0;
  int        decisions_checked  = 0;
  int        decisions_wrong    = 0;
  int        decisions_mistimed = 0;
  int        decisions_missing  = 0;
  int        decisions_extra    = 0;
  int        state_decisions [STATES];
  int        margin_codes [8];

  // Decisions are paired in order, and each must come in the cycle that the
  // model gives.
  function automatic void match_decisions(longint now);
    decision_t expected;
    observed_t seen;

    while (observed.size() > 0 && model.sent.size() > 0) begin
      seen = observed.pop_front();
      expected = model.sent.pop_front();
      decisions_checked++;
      state_decisions[expected.symbol / GROUP]++;
      margin_codes[expected.margin]++;
      if (!first_seen) begin
        first_seen = 1'b1;
        first_decision = seen;
        first_expected = expected;
      end

      if ({seen.symbol, seen.erasure, seen.margin} !== {expected.symbol, expected.erasure, expected.margin}) begin
        decisions_wrong++;
        show($sformatf("cycle %0d: symbol %0d decided %0d/%0d/%0d, model %0d/%0d/%0d", seen.cycle, expected.index,
                       seen.symbol, seen.erasure, seen.margin, expected.symbol, expected.erasure, expected.margin));
      end
      if (seen.cycle != expected.cycle) begin
        decisions_mistimed++;
        show($sformatf("cycle %0d: symbol %0d decided, model cycle %0d", seen.cycle, expected.index, expected.cycle));
      end
    end

    if (model.sent.size() > 0 && model.sent[0].cycle + MISSING_MARGIN < now) begin
      decisions_missing++;
      show($sformatf("cycle %0d: no decision for symbol %0d, model cycle %0d", now, model.sent[0].index,
                     model.sent[0].cycle));
      void'(model.sent.pop_front());
    end
    if (observed.size() > 0 && observed[0].cycle + MISSING_MARGIN < now) begin
      decisions_extra++;
      show($sformatf("cycle %0d: decision %0d/%0d/%0d that the model does not send", observed[0].cycle,
                     observed[0].symbol, observed[0].erasure, observed[0].margin));
      void'(observed.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core cycle
  // ---------------------------------------------------------------------------

  // Inputs change and outputs are sampled at the falling edge, and the model
  // steps once a cycle with the inputs of that cycle.
  always @(negedge core_clk) begin
    beat_t  beat;
    bit     credit;
    longint now;

    now = model.cycle;
    if (beat_queue.size() > 0) beat = beat_queue.pop_front();
    else beat = '{1'b0, source.chance(500), source.next_random()};
    credit = 1'b0;

    if (core_rst_n === 1'b1) begin
      if (dec_valid === 1'b1) begin
        observed.push_back('{now, dec_symbol, dec_erasure, dec_margin});
        credit_due.push_back(credit_cycle(now));
      end else if (dec_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: dec_valid is %b", now, dec_valid));
      end

      if (now >= credit_hold && credit_due.size() > 0 && credit_due[0] <= now) begin
        credit = 1'b1;
        void'(credit_due.pop_front());
      end else if (credit_random && source.chance(2)) begin
        credit = 1'b1;
        stray_credits++;
      end

      model.step(beat.valid, beat.first, beat.counts, credit);
      match_decisions(now);
    end else begin
      model.cycle++;
    end

    slot_valid <= beat.valid;
    slot_first <= beat.first;
    slot_counts <= beat.counts;
    dec_credit <= credit;
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  // A CTRL write acts in cycle E, from the third core edge after the fabric
  // edge that ends its first data-phase cycle. The model learns E two core
  // edges after that fabric edge, before it steps E - 1, and a start then
  // releases the stream's beats so that the first is on the ports in E - 1.
  bit          effect_watch = 1'b0;
  bit          effect_known = 1'b0;
  logic [31:0] effect_value;

  initial begin
    forever begin
      longint effect;
      wait (effect_watch);
      effect_watch = 1'b0;
      @(posedge fabric_clk);
      repeat (2) @(posedge core_clk);
      effect = model.cycle + 1;
      model.schedule_ctrl(effect_value, effect);
      if (effect_value[0] && !model.enable) begin
        if (beat_queue.size() > 0) fail($sformatf("cycle %0d: beats left over at a start", model.cycle));
        foreach (stream_beats[i]) beat_queue.push_back(stream_beats[i]);
        stream_beats.delete();
      end
      effect_known = 1'b1;
    end
  end

  // One transfer at a time, its address phase after the previous data phase.
  // Inputs change at the falling edge, and the ready seen there is the one
  // that the next rising edge samples.
  task automatic bus_transfer(input logic [12:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, input bit timed = 1'b0);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    while (ahb_hready !== 1'b1) @(negedge fabric_clk);

    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = write ? data : source.next_random();
    if (timed) begin
      effect_value = data;
      effect_watch = 1'b1;
    end
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);

    read_data = ahb_hrdata;
    error = ahb_hresp !== 1'b0;
  endtask

  task automatic write_word(logic [12:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    bus_transfer(address, 1'b1, value, unused, error);
    if (error) fail($sformatf("write of 0x%08h at 0x%04h refused", value, address));
    else if (address >= TABLE_BASE) model.table_words[(address - TABLE_BASE) >> 2] = value;
  endtask

  // Six idle fabric cycles before the write keep E where the interface
  // document puts it.
  task automatic write_ctrl(logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    repeat (6) @(negedge fabric_clk);
    effect_known = 1'b0;
    bus_transfer(REG_CTRL, 1'b1, value, unused, error, 1'b1);
    wait (effect_known);
    if (error) fail($sformatf("CTRL write 0x%08h refused", value));
  endtask

  task automatic check_register(logic [12:0] address, string name);
    logic [31:0] value;
    logic [31:0] expected;
    bit          error;
    bus_transfer(address, 1'b0, 32'h0, value, error);
    expected = model.read_register(address);
    if (error) fail($sformatf("%s read refused", name));
    else if (value !== expected) fail($sformatf("%s reads 0x%08h, model 0x%08h", name, value, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence steps
  // ---------------------------------------------------------------------------

  // Only bytes 0 and 1 of each half hold states, and the model gives the
  // other two as 0.
  task automatic check_survivors(int count);
    logic [31:0] value;
    logic [31:0] expected;
    bit          error;
    int          newest;
    newest = model.symbols.size() - 1;
    for (int n = newest; n > newest - count && n >= 0; n--) begin
      for (int half = 0; half < 2; half++) begin
        bus_transfer((half ? SURVIVOR_HIGH : SURVIVOR_LOW) + 13'(4 * (n % 256)), 1'b0, 32'h0, value, error);
        expected = model.survivor_word(n, half);
        if (error) fail($sformatf("survivor read of symbol %0d refused while flushed", n));
        else if (value !== expected)
          fail($sformatf("survivor word of symbol %0d (%s) reads 0x%08h, model 0x%08h", n, half ? "high" : "low",
                         value, expected));
      end
    end
  endtask

  task automatic reset_both();
    #1.7;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    model.core_reset();
    #(RESET_LENGTH_NS);
    fork
      begin
        @(posedge core_clk);
        #1 core_rst_n = 1'b1;
      end
      begin
        @(posedge fabric_clk);
        #1 fabric_rst_n = 1'b1;
      end
    join
    repeat (3) @(posedge fabric_clk);
  endtask

  task automatic load_table(bit random_rows);
    logic [63:0] row;
    for (int regime = 0; regime < 512; regime++) begin
      row = random_rows ? source.random_row() : {FIXED_WORD_1, FIXED_WORD_0};
      write_word(TABLE_BASE + 13'(8 * regime), row[31:0]);
      write_word(TABLE_BASE + 13'(8 * regime + 4), row[63:32]);
    end
  endtask

  // waits for the flush, every decision, and STATUS.FLUSHED
  task automatic wait_flushed();
    logic [31:0] status;
    bit          error;
    int          guard;
    guard = 0;
    while (!(model.flushed && !model.busy && model.fifo.size() == 0 && model.sent.size() == 0
             && observed.size() == 0)) begin
      core_cycles(1);
      guard++;
      if (guard > 40000) begin
        fail($sformatf("no flush after 40000 cycles, %0d decisions pending", model.fifo.size() + model.sent.size()));
        break;
      end
    end
    core_cycles(MISSING_MARGIN + 16);
    bus_transfer(REG_STATUS, 1'b0, 32'h0, status, error);
    if (error || status[1:0] !== 2'b10) fail($sformatf("STATUS reads 0x%08h after the flush", status));
  endtask

  task automatic stop_stream();
    while (beat_queue.size() > 0) core_cycles(1);
    core_cycles(1);
    write_ctrl(model.ctrl & ~32'h1);
    wait_flushed();
  endtask

  // ---------------------------------------------------------------------------
  // Fixed stream
  // ---------------------------------------------------------------------------

  // Rows of w[0] 128 and w[1] 64 with no penalty or threshold, and symbol n
  // a count of 12 in slot 16 + (5n mod 16), so every decision lies in state 2
  // or 3 and the first is 16 with margin 7.
  int fixed_checked;

  task automatic run_fixed();
    slots_t slots;
    int     guard;

    load_table(1'b0);
    for (int n = 0; n < FIXED_SYMBOLS; n++) begin
      slots = '0;
      slots[4 * (16 + (5 * n) % 16) +: 4] = 4'd12;
      push_symbol(slots);
    end
    write_ctrl(32'h0000_0001);

    guard = 0;
    while (decisions_checked + decisions_missing < FIXED_SYMBOLS && guard < 2000) begin
      core_cycles(1);
      guard++;
    end
    stop_stream();
    fixed_checked = decisions_checked;

    if (!first_seen) begin
      fail("no decision from the fixed stream");
    end else begin
      if ({first_expected.symbol, first_expected.erasure, first_expected.margin}
          !== {FIRST_SYMBOL, FIRST_ERASURE, FIRST_MARGIN})
        fail($sformatf("model's first decision %0d/%0d/%0d", first_expected.symbol, first_expected.erasure,
                       first_expected.margin));
      if ({first_decision.symbol, first_decision.erasure, first_decision.margin}
          !== {FIRST_SYMBOL, FIRST_ERASURE, FIRST_MARGIN})
        fail($sformatf("first decision %0d/%0d/%0d in cycle %0d", first_decision.symbol, first_decision.erasure,
                       first_decision.margin, first_decision.cycle));
    end
    if (fixed_checked != FIXED_SYMBOLS)
      fail($sformatf("%0d of %0d fixed decisions checked", fixed_checked, FIXED_SYMBOLS));
  endtask

  // ---------------------------------------------------------------------------
  // Random streams
  // ---------------------------------------------------------------------------

  int regimes_used [int];
  int random_symbols = 0;

  // Photon counts, background and gaps change every 25 symbols, so the flux
  // moves the regime over several rows and each trigger gets its turn. A
  // segment runs back to back, with short gaps, or with gaps long enough for
  // the age trigger. Short symbols and extra beats are mixed in throughout.
  function automatic void build_stream();
    int photons_low;
    int photons_high;
    int rate;
    int gaps;
    int length;

    push_idle(source.pick(0, 2));
    for (int n = 0; n < STREAM_SYMBOLS; n++) begin
      if (n % 25 == 0) begin
        case (source.pick(0, 2))
          0: photons_low = 1;
          1: photons_low = 4;
          default: photons_low = 9;
        endcase
        photons_high = photons_low + source.pick(2, 6);
        rate = source.pick(0, 80);
        gaps = source.pick(0, 2);
      end

      if (source.chance(20)) begin
        length = source.pick(1, 4);
        for (int b = 0; b < length; b++) push_beat(1'b1, b == 0, source.next_random());
      end
      push_symbol(source.random_symbol(source.pick(photons_low, photons_high), rate));
      if (source.chance(20)) begin
        repeat (source.pick(1, 2)) push_beat(1'b1, 1'b0, source.next_random());
      end

      if (gaps == 1 && source.chance(100)) push_idle(source.pick(1, 12));
      if (gaps == 2 && source.chance(50)) push_idle(source.pick(13, 60));
      if (gaps == 2 && source.chance(25)) push_idle(source.pick(270, 400));
    end
    random_symbols += STREAM_SYMBOLS;
  endfunction

  task automatic run_random();
    int dead_time;
    int shift;

    load_table(1'b1);
    for (int stream = 0; stream < STREAMS; stream++) begin
      dead_time = (stream == 1) ? source.pick(48, 63) : source.pick(0, 63);
      shift = source.pick(0, 3);
      build_stream();
      credit_random = 1'b1;
      write_ctrl({13'b0, 3'(shift), 2'b0, 6'(dead_time), 7'b0, 1'b1});
      while (beat_queue.size() > 0) core_cycles(1);

      // every credit back before the flush
      credit_random = 1'b0;
      credit_hold = -1;
      stop_stream();
      foreach (model.symbols[n]) regimes_used[model.symbols[n].regime] = 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  // simulated time allowed for the whole run
  realtime watchdog_limit = 4ms;

  function automatic string first_text();
    if (!first_seen) return "none";
    return $sformatf("%0d/%0d/%0d", first_decision.symbol, first_decision.erasure, first_decision.margin);
  endfunction

  task automatic finish_run();
    int missing_states;

    missing_states = 0;
    foreach (state_decisions[s]) if (state_decisions[s] == 0) missing_states++;
    if (missing_states > 0) fail($sformatf("%0d states never decided", missing_states));
    if (model.trigger_count[TRIGGER_BLOCK] == 0 || model.trigger_count[TRIGGER_AGE] == 0
        || model.trigger_count[TRIGGER_FLUSH] == 0)
      fail("a traceback trigger never fired");

    $display("four_state: %0d regimes, margin codes 0 to 7 %0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d, triggers block %0d age %0d flush %0d, %0d blocks dropped, %0d stray credits",
             regimes_used.num(), margin_codes[0], margin_codes[1], margin_codes[2], margin_codes[3],
             margin_codes[4], margin_codes[5], margin_codes[6], margin_codes[7],
             model.trigger_count[TRIGGER_BLOCK], model.trigger_count[TRIGGER_AGE],
             model.trigger_count[TRIGGER_FLUSH], model.drop_block_count, stray_credits);
    if (failures == 0 && decisions_wrong == 0 && decisions_mistimed == 0 && decisions_missing == 0
        && decisions_extra == 0) begin
      $display("four_state: PASS, seed %0d, %0d decisions checked in their cycles, %0d of the fixed stream (first %s) and %0d of %0d random symbols, states %0d/%0d/%0d/%0d",
               seed, decisions_checked, fixed_checked, first_text(), decisions_checked - fixed_checked,
               random_symbols, state_decisions[0], state_decisions[1], state_decisions[2], state_decisions[3]);
    end else begin
      $display("four_state: FAIL, seed %0d, first decision %s against %0d/%0d/%0d, %0d of %0d decisions wrong, %0d in the wrong cycle, %0d missing, %0d extra, %0d other failures",
               seed, first_text(), FIRST_SYMBOL, FIRST_ERASURE, FIRST_MARGIN, decisions_wrong, decisions_checked,
               decisions_mistimed, decisions_missing, decisions_extra, failures);
      $error("four-state decisions differ from the model");
    end
    $finish;
  endtask

  initial begin
    #(watchdog_limit);
    fail($sformatf("still running at %0t", $realtime));
    finish_run();
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    source = new(seed);
    model = new(STATES);

    reset_both();
    run_fixed();
    run_random();

    check_survivors(SURVIVOR_WORDS);
    check_register(REG_CTRL, "CTRL");
    check_register(REG_STATUS, "STATUS");
    check_register(REG_SYMBOL_COUNT, "SYMBOL_COUNT");
    check_register(REG_DECISION_COUNT, "DECISION_COUNT");
    check_register(REG_SHORT_COUNT, "SHORT_COUNT");
    check_register(REG_EXTRA_COUNT, "EXTRA_COUNT");
    check_register(REG_DROP_BLOCK_COUNT, "DROP_BLOCK_COUNT");
    check_register(REG_DROP_DECISION_COUNT, "DROP_DECISION_COUNT");
    check_register(REG_FLUX, "FLUX");
    check_register(REG_LINK, "LINK");
    finish_run();
  end

endmodule
