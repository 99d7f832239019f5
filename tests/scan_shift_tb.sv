// -----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of the eight scan chains
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 8;
  localparam int MAX_LENGTH  = 8192;
  localparam int WINDOW      = 96;
  localparam real PERIOD     = 40.0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    forever #(PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [7:0]  scan_in  = '0;
  logic [7:0]  scan_out;
  logic        dec_valid;
  logic [4:0]  dec_symbol;
  logic        dec_erasure;
  logic [2:0]  dec_margin;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  ppm_demapper dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (1'b1),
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
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chains and pattern
  // ---------------------------------------------------------------------------

  int unsigned length  [CHAINS];
  bit          invert  [CHAINS];
  bit          pattern [CHAINS][MAX_LENGTH + WINDOW];
  int unsigned longest  = 0;
  int unsigned shortest = MAX_LENGTH;
  int unsigned errors  = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), value)) begin
        $display("scan_shift: FAIL no length or polarity given for chain %0d", chain);
        $error("missing chain plusargs");
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] == 0 || length[chain] > MAX_LENGTH) begin
        $display("scan_shift: FAIL chain %0d length %0d is out of range", chain, length[chain]);
        $error("chain length out of range");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      if (length[chain] < shortest) begin
        shortest = length[chain];
      end
      for (int bit_index = 0; bit_index < MAX_LENGTH + WINDOW; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Inputs change and outputs are sampled at the falling edge, half a period
  // away from the shift edges of both clocks.
  initial begin
    #1;
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + WINDOW) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("scan_shift:   chain %0d, shift %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    if (errors == 0) begin
      $display("scan_shift: PASS %0d chains, %0d bits each after lengths of %0d to %0d flops",
               CHAINS, WINDOW, shortest, longest);
    end else begin
      $display("scan_shift: FAIL %0d bits out of place", errors);
      $error("scan shift mismatch");
    end
    $finish;
  end

endmodule
