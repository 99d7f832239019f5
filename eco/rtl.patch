--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -47,6 +47,7 @@
   input  logic        block_dropped,
   input  logic [4:0]  dropped_count,
   input  logic        credit_overflow,
+  input  logic        erasure_sent,
 
   // levels
   input  logic        flushed,
@@ -152,17 +153,17 @@
   // Status
   // ---------------------------------------------------------------------------
 
-  // sticky bits 11:8, an event wins over its write-one-to-clear
-  logic [3:0] sticky;
-  logic [3:0] sticky_event;
-  logic [3:0] sticky_clear;
+  // sticky bits 12:8, an event wins over its write-one-to-clear
+  logic [4:0] sticky;
+  logic [4:0] sticky_event;
+  logic [4:0] sticky_clear;
 
-  assign sticky_event = {block_dropped, credit_overflow, extra_event, short_event};
-  assign sticky_clear = (register_write & (offset == STATUS)) ? core_write_data[11:8] : 4'd0;
+  assign sticky_event = {erasure_sent, block_dropped, credit_overflow, extra_event, short_event};
+  assign sticky_clear = (register_write & (offset == STATUS)) ? core_write_data[12:8] : 5'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      sticky <= 4'd0;
+      sticky <= 5'd0;
     end else begin
       sticky <= sticky_event | (sticky & ~sticky_clear);
     end
@@ -228,7 +229,7 @@
   always_comb begin
     case (offset)
       CTRL:                register_value = {13'd0, ctrl_average_shift, 2'd0, ctrl_dead_time, 7'd0, enable};
-      STATUS:              register_value = {20'd0, sticky, 6'd0, flushed, enable};
+      STATUS:              register_value = {19'd0, sticky, 6'd0, flushed, enable};
       SYMBOL_COUNT:        register_value = {16'd0, count[0]};
       DECISION_COUNT:      register_value = {16'd0, count[1]};
       SHORT_COUNT:         register_value = {16'd0, count[2]};
--- a/rtl/ppm_demapper.sv
+++ b/rtl/ppm_demapper.sv
@@ -399,6 +399,11 @@
   // Control registers
   // ---------------------------------------------------------------------------
 
+  // a decision that leaves on the link with its erasure flag
+  logic erasure_sent;
+
+  assign erasure_sent = dec_valid & dec_erasure;
+
   control_registers u_control_registers (
     .clk               (core_clk),
     .rst_n             (core_rst_n),
@@ -434,6 +439,7 @@
     .block_dropped     (block_dropped),
     .dropped_count     (dropped_count),
     .credit_overflow   (credit_overflow),
+    .erasure_sent      (erasure_sent),
     .flushed           (flushed),
     .credits           (credits),
     .regime            (regime),
