// -----------------------------------------------------------------------------
// reset_known_tb.sv : outputs known after the minimum reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_known_tb;

  localparam int RESET_CYCLES  = 16;
  localparam int CORE_CYCLES   = 800;
  localparam int FABRIC_CYCLES = 500;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    forever #6.25 core_clk = ~core_clk;
  end

  // The fabric clock starts 3.1 ns late so that no two clock edges coincide.
  initial begin
    #3.1;
    forever #10.0 fabric_clk = ~fabric_clk;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        core_rst_n   = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        dec_valid;
  logic [4:0]  dec_symbol;
  logic        dec_erasure;
  logic [2:0]  dec_margin;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  ppm_demapper dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .slot_valid   (1'b0),
    .slot_first   (1'b0),
    .slot_counts  (32'h0),
    .dec_valid    (dec_valid),
    .dec_symbol   (dec_symbol),
    .dec_erasure  (dec_erasure),
    .dec_margin   (dec_margin),
    .dec_credit   (1'b0),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (13'h0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd0),
    .ahb_hwdata   (32'h0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  int unsigned unknown = 0;

  task automatic check_port(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("reset_known:   %0.1f ns: %s is %h", $realtime, name, value);
      end
    end
  endtask

  task automatic check_core_ports();
    check_port("dec_valid", 32'(dec_valid));
    check_port("dec_symbol", 32'(dec_symbol));
    check_port("dec_erasure", 32'(dec_erasure));
    check_port("dec_margin", 32'(dec_margin));
    check_port("scan_out", 32'(scan_out));
  endtask

  task automatic check_fabric_ports();
    check_port("ahb_hreadyout", 32'(ahb_hreadyout));
    check_port("ahb_hresp", 32'(ahb_hresp));
    check_port("ahb_hrdata", ahb_hrdata);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Both resets are held from power-up for the minimum of 16 whole fabric
  // cycles (320 ns), then each is released at a falling edge of its own clock.
  initial begin
    @(posedge fabric_clk);
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  end

  initial begin
    wait (core_rst_n === 1'b1 && fabric_rst_n === 1'b1);
    fork
      repeat (CORE_CYCLES) begin
        @(negedge core_clk);
        check_core_ports();
      end
      repeat (FABRIC_CYCLES) begin
        @(negedge fabric_clk);
        check_fabric_ports();
      end
    join

    if (unknown == 0) begin
      $display("reset_known: PASS every output known for %0d core and %0d fabric cycles after reset",
               CORE_CYCLES, FABRIC_CYCLES);
    end else begin
      $display("reset_known: FAIL %0d unknown output samples after reset", unknown);
      $error("unknown output after reset");
    end
    $finish;
  end

endmodule
