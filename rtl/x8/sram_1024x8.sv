// -----------------------------------------------------------------------------
// sram_1024x8.sv : single-port view of the 1024x8 macro
// -----------------------------------------------------------------------------

module sram_1024x8 (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       chip_select,
  input  logic       write_enable,
  input  logic [9:0] address,
  input  logic [7:0] write_data,
  output logic [7:0] read_data
);

  // Shift data must never reach the array.
  logic select_n;

  assign select_n = ~chip_select | scan_en;

  // The clock runs only in the cycles that access the macro. The select is
  // a register, so the gate passes exactly the edge at which csb0 is low.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (chip_select),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0  (macro_clk),
    .csb0  (select_n),
    .web0  (~write_enable),
    .wmask0(1'b1),
    .addr0 (address),
    .din0  (write_data),
    .dout0 (read_data),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (10'h000),
    .dout1 ()
  );

endmodule
