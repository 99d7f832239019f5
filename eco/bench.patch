--- a/model/ppm_model.sv
+++ b/model/ppm_model.sv
@@ -149,6 +149,11 @@ package ppm_model_pkg;
     logic [31:0] ctrl_due_value;
     longint      ctrl_due_cycle;
 
+    // STATUS write whose cycle in the core is known
+    bit          status_due;
+    logic [31:0] status_due_value;
+    longint      status_due_cycle;
+
     // counters and status
     int          symbol_count;
     int          decision_count;
@@ -160,6 +165,8 @@ package ppm_model_pkg;
     bit          extra_flag;
     bit          overflow_flag;
     bit          dropped_flag;
+    bit          erasure_flag;
+    bit          erasure_on_link;
     bit          flushed;
 
     // framing
@@ -204,6 +211,7 @@ package ppm_model_pkg;
     int          undecided;
     decision_t   block [$];
     int          trigger_count [3];
+    int          dropped_erasures;
 
     // decision link
     decision_t   fifo [$];
@@ -223,6 +231,7 @@ package ppm_model_pkg;
       foreach (ring_known[i]) ring_known[i] = 0;
       last_stream_length = 0;
       abandoned_blocks = 0;
+      dropped_erasures = 0;
       unwritten_words = 0;
       for (int i = 0; i < 1024; i++) table_words[i] = 'x;
       core_reset();
@@ -240,6 +249,7 @@ package ppm_model_pkg;
       enable = 0;
       intake = 0;
       ctrl_due = 0;
+      status_due = 0;
       dead_time = 0;
       average_shift = 4;
       symbol_count = 0;
@@ -252,6 +262,8 @@ package ppm_model_pkg;
       extra_flag = 0;
       overflow_flag = 0;
       dropped_flag = 0;
+      erasure_flag = 0;
+      erasure_on_link = 0;
       flushed = 1;
       last_regime = 0;
       signal_average = 0;
@@ -348,12 +360,7 @@ package ppm_model_pkg;
     function void write_register(logic [12:0] address, logic [31:0] value);
       case (address)
         REG_CTRL:                write_ctrl(value);
-        REG_STATUS: begin
-          if (value[8])  short_flag = 0;
-          if (value[9])  extra_flag = 0;
-          if (value[10]) overflow_flag = 0;
-          if (value[11]) dropped_flag = 0;
-        end
+        REG_STATUS:              clear_status(value);
         REG_SYMBOL_COUNT:        symbol_count = 0;
         REG_DECISION_COUNT:      decision_count = 0;
         REG_SHORT_COUNT:         short_count = 0;
@@ -364,8 +371,23 @@ package ppm_model_pkg;
       endcase
     endfunction
 
+    // An event in the cycle of the write still sets its bit.
+    function void schedule_status(logic [31:0] value, longint write_cycle);
+      status_due = 1;
+      status_due_value = value;
+      status_due_cycle = write_cycle;
+    endfunction
+
+    function void clear_status(logic [31:0] value);
+      if (value[8])  short_flag = 0;
+      if (value[9])  extra_flag = 0;
+      if (value[10]) overflow_flag = 0;
+      if (value[11]) dropped_flag = 0;
+      if (value[12]) erasure_flag = 0;
+    endfunction
+
     function logic [31:0] status();
-      return {20'b0, dropped_flag, overflow_flag, extra_flag, short_flag, 6'b0, flushed, enable};
+      return {19'b0, erasure_flag, dropped_flag, overflow_flag, extra_flag, short_flag, 6'b0, flushed, enable};
     endfunction
 
     function logic [31:0] read_register(logic [12:0] address);
@@ -399,6 +421,13 @@ package ppm_model_pkg;
       end
       if (ctrl_due && cycle + 1 == ctrl_due_cycle) take_beats(ctrl_due_value);
 
+      // clear first, so that every event of this cycle wins
+      if (status_due && cycle == status_due_cycle) begin
+        clear_status(status_due_value);
+        status_due = 0;
+      end
+      if (erasure_on_link) erasure_flag = 1;
+
       traceback_cycle();
       link_cycle(dec_credit);
 
@@ -686,9 +715,12 @@ package ppm_model_pkg;
       length = newest - undecided + 1;
       if (length > BLOCK_LENGTH) length = BLOCK_LENGTH;
       if (FIFO_DEPTH - fifo.size() < length) begin
+        decision_t lost [$];
         drop_block_count = bump(drop_block_count);
         drop_decision_count = bump(drop_decision_count, length);
         dropped_flag = 1;
+        trace(newest, undecided, length, lost);
+        foreach (lost[i]) dropped_erasures += int'(lost[i].erasure);
       end else begin
         trace(newest, undecided, length, block);
         busy = 1;
@@ -701,15 +733,19 @@ package ppm_model_pkg;
     // Decision link
     // -------------------------------------------------------------------------
 
+    // A decision sent now is on the link in the next cycle, and only there
+    // can its erasure flag set STATUS.
     function void link_cycle(bit dec_credit);
       bit send;
       send = (fifo.size() > 0) && (credits > 0);
+      erasure_on_link = 0;
       if (send) begin
         decision_t decision;
         decision = fifo.pop_front();
         decision.cycle = cycle + 1;
         sent.push_back(decision);
         decision_count = bump(decision_count);
+        erasure_on_link = decision.erasure;
       end
       credits = credits - int'(send) + int'(credit_held);
       if (credits > LINK_CREDITS) begin
--- a/tb/ppm_demapper_tb.sv
+++ b/tb/ppm_demapper_tb.sv
@@ -272,6 +272,7 @@ module ppm_demapper_tb;
   int     credit_delay_max = 4;
   bit     credit_hold      = 1'b0;
   int     extra_credits    = 0;
+  longint credit_release   = -1;
 
   function automatic void push_beat(bit first, logic [31:0] counts);
     beat_queue.push_back('{1'b1, first, counts});
@@ -298,6 +299,8 @@ module ppm_demapper_tb;
   int     erasures_seen;
   int     margin_histogram [8];
   longint decision_cycle [int];
+  longint last_sent_cycle    = -1;
+  longint last_erasure_cycle = -1;
 
   function automatic void clear_statistics();
     decisions_checked = 0;
@@ -384,6 +387,8 @@ module ppm_demapper_tb;
       // outputs of this cycle
       if (dec_valid === 1'b1) begin
         observed.push_back('{now, dec_symbol, dec_erasure, dec_margin});
+        last_sent_cycle = now;
+        if (dec_erasure === 1'b1) last_erasure_cycle = now;
         if (credit_due.size() > 0 && credit_due[$] >= now + credit_delay_min)
           credit_due.push_back(credit_due[$] + 1);
         else
@@ -396,6 +401,12 @@ module ppm_demapper_tb;
       credit = 1'b0;
       if (credit_hold) begin
         foreach (credit_due[i]) credit_due[i]++;
+
+        // one held credit let through, to send a decision in a chosen cycle
+        if (now == credit_release && credit_due.size() > 0) begin
+          credit = 1'b1;
+          void'(credit_due.pop_front());
+        end
       end else if (credit_due.size() > 0 && credit_due[0] <= now) begin
         credit = 1'b1;
         void'(credit_due.pop_front());
@@ -451,21 +462,38 @@ module ppm_demapper_tb;
   // The core applies a CTRL write in cycle E, which starts at the third core
   // edge after the fabric edge that ends the first data-phase cycle. The
   // model learns E two core edges after that fabric edge, before it steps
-  // cycle E - 1.
+  // cycle E - 1. The same access to another register writes it at the end
+  // of E - 1, or reads it in E.
   bit          effect_watch = 1'b0;
+  logic [12:0] effect_address;
+  bit          effect_write;
   logic [31:0] effect_value;
   longint      effect_cycles [$];
+  logic [31:0] effect_reads [$];
 
   initial begin
     forever begin
+      logic [12:0] address;
+      bit          write;
       logic [31:0] value;
+      longint      effect;
       wait (effect_watch);
       effect_watch = 1'b0;
+      address = effect_address;
+      write = effect_write;
       value = effect_value;
       repeat (2) @(posedge fabric_clk);
       repeat (2) @(posedge core_clk);
-      effect_cycles.push_back(model.cycle + 1);
-      model.schedule_ctrl(value, model.cycle + 1);
+      effect = model.cycle + 1;
+      effect_cycles.push_back(effect);
+      if (!write) begin
+        @(posedge core_clk);
+        effect_reads.push_back(model.read_register(address));
+      end else if (address == REG_STATUS) begin
+        model.schedule_status(value, effect - 1);
+      end else if (address == REG_CTRL) begin
+        model.schedule_ctrl(value, effect);
+      end
     end
   end
 
@@ -601,6 +629,8 @@ module ppm_demapper_tb;
       if (ready === 1'b1) begin
         data_index = (address_index >= 0 && transfers[address_index].trans[1]) ? address_index : -1;
         if (data_index >= 0 && transfers[data_index].timed) begin
+          effect_address = transfers[data_index].address;
+          effect_write = transfers[data_index].write;
           effect_value = transfers[data_index].data;
           effect_watch = 1'b1;
         end
@@ -2092,6 +2122,277 @@ module ppm_demapper_tb;
                         sweeps, sweep_okay, sweep_error, sweep_aborted, sweep_written, decisions_checked);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Test: erasure
+  // ---------------------------------------------------------------------------
+
+  localparam logic [31:0] ERASURE_SENT = 32'h0000_1000;
+
+  // Clean symbols are decided with a margin, and empty ones as erasures.
+  function automatic void push_clean(int count);
+    for (int n = 0; n < count; n++) begin
+      push_symbol(source.margin_symbol(0));
+      symbols_sent++;
+    end
+  endfunction
+
+  function automatic void push_empty(int count);
+    for (int n = 0; n < count; n++) begin
+      push_symbol('0);
+      symbols_sent++;
+    end
+  endfunction
+
+  // STATUS against the model, and bit 12 against its own expected value
+  logic [31:0] status_value;
+
+  task automatic check_erasure_bit(string name, bit expected);
+    logic [31:0] value;
+    bit          error;
+    ahb_read(REG_STATUS, value, error);
+    register_reads++;
+    status_value = value;
+    if (error) begin
+      fail($sformatf("%s: read refused", name));
+    end else begin
+      if (value !== model.status()) fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", name, value, model.status()));
+      if (value[12] !== expected) fail($sformatf("%s: ERASURE_SENT reads %b, expected %b", name, value[12], expected));
+    end
+  endtask
+
+  // Credits are held, so the link stays idle with dec_erasure still high.
+  task automatic clear_erasure(string name);
+    write_register(REG_STATUS, ERASURE_SENT);
+    check_erasure_bit(name, 1'b0);
+  endtask
+
+  // Stops the stream with credits held and waits until every symbol is
+  // decided or dropped.
+  task automatic stop_held();
+    int guard;
+    wait_beats();
+    write_register(REG_CTRL, model.ctrl & ~32'h1);
+    guard = 0;
+    while (!model.flushed) begin
+      core_cycles(1);
+      if (++guard > 4000) begin
+        fail($sformatf("cycle %0d: held stream did not flush", model.cycle));
+        break;
+      end
+    end
+  endtask
+
+  // One STATUS access from an aligned fabric edge. For with_decision, one
+  // held credit goes back so that its decision is on the link in cycle
+  // E - 1 + offset, where E is the effect cycle that status_delay predicts.
+  // Each access corrects status_delay.
+  int          status_delay = 8;
+  longint      meet_effect;
+  longint      meet_sent;
+  logic [31:0] meet_read;
+  logic [31:0] meet_expected;
+
+  task automatic status_meet(bit write, bit with_decision, int offset);
+    longint origin;
+    longint sent_before;
+
+    repeat (4) @(negedge fabric_clk);
+    align_fabric();
+    origin = model.cycle;
+    sent_before = last_sent_cycle;
+    if (with_decision) credit_release = origin + status_delay - 4 + offset;
+    effect_cycles.delete();
+    effect_reads.delete();
+    transfers.delete();
+    add_transfer(REG_STATUS, write, ERASURE_SENT);
+    transfers[0].timed = 1'b1;
+    ahb_run(1'b0);
+    core_cycles(4);
+    credit_release = -1;
+
+    meet_effect = -1;
+    meet_sent = -1;
+    if (transfers[0].error || transfers[0].aborted || effect_cycles.size() == 0) begin
+      fail($sformatf("cycle %0d: timed STATUS %s refused", model.cycle, write ? "write" : "read"));
+      return;
+    end
+    meet_effect = effect_cycles[0];
+    status_delay = int'(meet_effect - origin);
+    if (last_sent_cycle != sent_before) meet_sent = last_sent_cycle;
+    meet_read = transfers[0].read_data;
+    meet_expected = write ? 32'h0 : effect_reads[0];
+  endtask
+
+  // STATUS reads back to back from the first fabric cycle after a reset.
+  // The bus refuses them until it sees the core out of reset, and the first
+  // one answered must already hold bit 12 as expected.
+  int status_refusals;
+
+  task automatic first_status_read(string name, bit expected);
+    bit answered;
+
+    transfers.delete();
+    repeat (4) add_transfer(REG_STATUS, 1'b0);
+    ahb_run(1'b1);
+    answered = 1'b0;
+    status_refusals = 0;
+    foreach (transfers[i]) begin
+      if (transfers[i].aborted || !transfers[i].done) begin
+        fail($sformatf("%s: read %0d not completed", name, i));
+      end else if (transfers[i].error) begin
+        if (answered) fail($sformatf("%s: read %0d refused after one was answered", name, i));
+        status_refusals++;
+      end else begin
+        if (transfers[i].read_data !== model.status())
+          fail($sformatf("%s: read %0d gives 0x%08h, expected 0x%08h", name, i, transfers[i].read_data, model.status()));
+        if (!answered && transfers[i].read_data[12] !== expected)
+          fail($sformatf("%s: ERASURE_SENT reads %b, expected %b", name, transfers[i].read_data[12], expected));
+        answered = 1'b1;
+      end
+    end
+    check(answered, $sformatf("%s: every read refused", name));
+  endtask
+
+  task automatic test_erasure();
+    int     offsets [3] = '{-1, 0, 1};
+    string  placings [3] = '{"a cycle after", "in the cycle of", "a cycle before"};
+    bit     met [3];
+    logic   kept [3];
+    logic   visible [3];
+    int     first_visible;
+    int     dropped_erasures;
+    int     core_refusals;
+    int     fabric_refusals;
+    int     target;
+    longint reset_cycle;
+    string  name;
+
+    reset_both();
+    load_table(0);
+    clear_statistics();
+
+    // clean decisions leave the bit clear
+    start_stream(8, 4);
+    push_clean(60);
+    stop_stream();
+    check(erasures_seen == 0, $sformatf("%0d erasures among the clean decisions", erasures_seen));
+    check_erasure_bit("STATUS after clean decisions", 1'b0);
+
+    // erasures in dropped blocks only
+    latency_exempt_until = model.cycle + 4000;
+    credit_hold = 1'b1;
+    start_stream(8, 4);
+    push_clean(48);
+    push_empty(48);
+    stop_held();
+    credit_hold = 1'b0;
+    wait_flushed();
+    dropped_erasures = model.dropped_erasures;
+    check(dropped_erasures > 0, "no erasure decision in a dropped block");
+    check(erasures_seen == 0, $sformatf("%0d erasures sent, none expected", erasures_seen));
+    check_erasure_bit("STATUS after erasures dropped", 1'b0);
+
+    // erasures sent, then a W1C with the link idle
+    latency_exempt_until = model.cycle + 20000;
+    credit_hold = 1'b1;
+    start_stream(8, 4);
+    push_empty(40);
+    stop_held();
+    check(model.fifo.size() >= 24, $sformatf("only %0d decisions held in the FIFO", model.fifo.size()));
+    check_erasure_bit("STATUS after erasure decisions", 1'b1);
+    clear_erasure("STATUS after a W1C with the link idle");
+
+    // calibration read, checked against the model in its own cycle
+    status_meet(1'b0, 1'b0, 0);
+    check(meet_read === meet_expected,
+          $sformatf("timed STATUS read 0x%08h, expected 0x%08h", meet_read, meet_expected));
+
+    // W1C a cycle after an erasure decision, in its cycle and a cycle before
+    foreach (offsets[i]) begin
+      met[i] = 1'b0;
+      kept[i] = 1'bx;
+      name = $sformatf("STATUS after a W1C %s an erasure decision", placings[i]);
+      for (int attempt = 0; attempt < 3 && !met[i]; attempt++) begin
+        status_meet(1'b1, 1'b1, offsets[i]);
+        met[i] = meet_sent >= 0 && meet_sent - (meet_effect - 1) == offsets[i];
+        if (met[i]) begin
+          check_erasure_bit(name, offsets[i] >= 0);
+          kept[i] = status_value[12];
+        end else begin
+          check_register(REG_STATUS, "STATUS after a W1C off its target cycle");
+        end
+        clear_erasure("STATUS after a W1C with the link idle");
+      end
+      check(met[i], $sformatf("W1C never met its decision at offset %0d", offsets[i]));
+    end
+
+    // reads that sample STATUS 2, 1 and 0 cycles after the decision
+    first_visible = 1000;
+    foreach (offsets[i]) begin
+      met[i] = 1'b0;
+      visible[i] = 1'bx;
+      for (int attempt = 0; attempt < 3 && !met[i]; attempt++) begin
+        status_meet(1'b0, 1'b1, offsets[i]);
+        met[i] = meet_sent >= 0 && meet_sent - (meet_effect - 1) == offsets[i];
+        if (meet_read !== meet_expected)
+          fail($sformatf("cycle %0d: timed STATUS read 0x%08h, expected 0x%08h", meet_effect, meet_read, meet_expected));
+        if (met[i]) begin
+          visible[i] = meet_read[12];
+          if (meet_read[12] !== (offsets[i] <= 0))
+            fail($sformatf("read in cycle %0d after dec_valid: ERASURE_SENT %b", meet_effect - meet_sent, meet_read[12]));
+          if (meet_read[12] === 1'b1 && meet_effect - meet_sent < first_visible) first_visible = int'(meet_effect - meet_sent);
+        end
+        check_erasure_bit("STATUS after a timed read", 1'b1);
+        clear_erasure("STATUS after a W1C with the link idle");
+      end
+      check(met[i], $sformatf("read never met its decision at offset %0d", offsets[i]));
+    end
+    check(first_visible == 1, $sformatf("ERASURE_SENT first read in cycle %0d after dec_valid", first_visible));
+
+    credit_hold = 1'b0;
+    wait_flushed();
+    check_all_registers();
+
+    // core reset alone in mid-traffic clears the bit
+    start_stream(8, 4);
+    push_empty(200);
+    target = erasures_seen + 40;
+    while (erasures_seen < target) core_cycles(1);
+    check_erasure_bit("STATUS in mid-traffic", 1'b1);
+    #3.3;
+    assert_core_reset();
+    #(RESET_LENGTH_NS);
+    beat_queue.delete();
+    release_core_reset(1'b0);
+    first_status_read("STATUS after a core reset", 1'b0);
+    core_refusals = status_refusals;
+
+    // fabric reset alone in mid-traffic keeps it, with no erasure sent after
+    start_stream(8, 4);
+    push_empty(20);
+    push_clean(300);
+    target = decisions_checked + 120;
+    while (decisions_checked < target) core_cycles(1);
+    check_erasure_bit("STATUS before a fabric reset", 1'b1);
+    #4.1;
+    reset_cycle = model.cycle;
+    fabric_rst_n = 1'b0;
+    #(RESET_LENGTH_NS);
+    release_fabric_reset();
+    first_status_read("STATUS after a fabric reset", 1'b1);
+    fabric_refusals = status_refusals;
+    check(last_erasure_cycle < reset_cycle,
+          $sformatf("erasure decision in cycle %0d, after the fabric reset in %0d", last_erasure_cycle, reset_cycle));
+    stop_stream();
+    check_all_registers();
+
+    check(decisions_checked > 0, "no decisions in the erasure test");
+    summary = {summary, summary == "" ? "" : "; ",
+               $sformatf("erasure: bit 12 clear after 60 clean decisions and after %0d erasures in dropped blocks, set by erasures and cleared with the link idle, W1C a cycle after, in the cycle of and a cycle before an erasure decision read %b%b%b, reads sampling 2, 1 and 0 cycles after dec_valid read %b%b%b, cleared by a core reset in mid-traffic and kept by a fabric reset, first reads after them refused %0d and %0d times, %0d decisions checked",
+                         dropped_erasures, kept[0], kept[1], kept[2], visible[0], visible[1], visible[2],
+                         core_refusals, fabric_refusals, decisions_checked)};
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
@@ -2141,7 +2442,11 @@ module ppm_demapper_tb;
       "enables":    test_enables();
       "credits":    test_credits();
       "ahb":        test_ahb();
-      "resets":     test_resets();
+      "resets": begin
+        test_resets();
+        test_erasure();
+      end
+      "erasure":    test_erasure();
       "paths":      test_paths();
       "ages":       test_ages();
       default:      fail($sformatf("unknown test %s", test_name));
