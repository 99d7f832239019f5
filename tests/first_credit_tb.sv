// -----------------------------------------------------------------------------
// first_credit_tb.sv : decision credits around each core reset release
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module first_credit_tb;

  localparam real         FABRIC_PERIOD   = 20.0;
  localparam int          SETTLE_CYCLES   = 8;
  localparam logic [12:0] REG_STATUS      = 13'h004;
  localparam logic [12:0] REG_LINK        = 13'h024;
  localparam int          CREDIT_OVERFLOW = 10;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real  core_period = 10.0;
  logic core_clk    = 1'b0;
  logic fabric_clk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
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
  logic        dec_credit   = 1'b0;
  logic        ahb_hsel     = 1'b0;
  logic [12:0] ahb_haddr    = '0;
  logic [1:0]  ahb_htrans   = 2'b00;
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
    .dec_credit   (dec_credit),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd3),
    .ahb_hwdata   (32'h0),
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
  // AHB reads
  // ---------------------------------------------------------------------------

  int reads          = 0;
  int read_errors    = 0;
  int status_reads   = 0;
  int overflow_reads = 0;

  // Inputs change at the falling edge, and the ready seen there is the one
  // that the next rising edge samples.
  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    while (ahb_hready !== 1'b1) @(negedge fabric_clk);

    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);

    data = ahb_hrdata;
    reads++;
    if (ahb_hresp !== 1'b0) begin
      read_errors++;
      $display("first_credit: %0.1f ns: read of 0x%03h answered with hresp %b", $realtime, address, ahb_hresp);
    end
  endtask

  task automatic read_status();
    logic [31:0] status;
    logic [31:0] link;
    read_register(REG_STATUS, status);
    read_register(REG_LINK, link);
    status_reads++;
    if (status[CREDIT_OVERFLOW] === 1'b1) overflow_reads++;
    $display("first_credit: %0.1f ns: STATUS 0x%08h, LINK 0x%08h", $realtime, status, link);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  int core_resets = 0;

  // Both resets assert at once, and each is released just after a rising
  // edge of its own clock, as by the chip's synchronizers. A fabric length
  // of 0 leaves the fabric out of reset. The credit of the first cycle after
  // the release is always returned, with 8 credits held.
  task automatic reset_with_credit(int core_length, int fabric_length, bit last_credit, bit second_credit);
    core_rst_n = 1'b0;
    if (fabric_length > 0) fabric_rst_n = 1'b0;
    core_resets++;

    fork
      if (fabric_length > 0) begin
        #(fabric_length * FABRIC_PERIOD);
        @(posedge fabric_clk);
        #1 fabric_rst_n = 1'b1;
      end

      begin
        #(core_length * FABRIC_PERIOD);
        @(negedge core_clk);
        dec_credit = last_credit;
        @(posedge core_clk);
        #1 core_rst_n = 1'b1;
        @(negedge core_clk);
        dec_credit = 1'b1;
        @(negedge core_clk);
        dec_credit = second_credit;
        @(negedge core_clk);
        dec_credit = 1'b0;
      end
    join

    repeat (SETTLE_CYCLES) @(posedge fabric_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    #1.7;
    reset_with_credit(16, 16, 1'b0, 1'b0);
    read_status();

    // fabric released first
    #4.3;
    reset_with_credit(21, 18, 1'b1, 1'b0);
    read_status();

    // fabric released last, so the credit comes while the bus is in reset
    #7.9;
    reset_with_credit(27, 30, 1'b0, 1'b1);
    read_status();

    // core alone
    #2.2;
    reset_with_credit(18, 0, 1'b1, 1'b1);

    #5.6;
    reset_with_credit(33, 16, 1'b1, 1'b0);
    read_status();

    #3.1;
    reset_with_credit(17, 24, 1'b0, 1'b0);
    read_status();

    repeat (SETTLE_CYCLES) @(posedge fabric_clk);
    $display("first_credit: CREDIT_OVERFLOW read as 1 in %0d of %0d STATUS reads", overflow_reads, status_reads);
    if (read_errors == 0) begin
      $display("first_credit: PASS, %0d core resets at %0.1f ns with a credit in the first cycle after each, %0d reads",
               core_resets, core_period, reads);
    end else begin
      $display("first_credit: FAIL, %0d of %0d reads answered with ERROR", read_errors, reads);
      $error("register read refused");
    end
    $finish;
  end

endmodule
