// -----------------------------------------------------------------------------
// output_monitor.sv : per-cycle trace of the top-level outputs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// A domain is sampled at each rising edge of its clock at which its own reset
// input is 1 and has been 0 at least once since time zero. The sample is
// taken in the active region of the edge, before the edge's register
// updates, so it holds the value that a register at the pin would capture.
// Core domain: core_clk, core_rst_n. Fabric domain: fabric_clk, fabric_rst_n.
module output_monitor (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        fabric_clk,
  input logic        fabric_rst_n,
  input logic        dec_valid,
  input logic [4:0]  dec_symbol,
  input logic        dec_erasure,
  input logic [2:0]  dec_margin,
  input logic [7:0]  scan_out,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [31:0] ahb_hrdata
);

  int    trace = 0;
  string trace_name;
  bit    core_reset_seen   = 1'b0;
  bit    fabric_reset_seen = 1'b0;

  // trace file and column names
  initial begin
    if ($value$plusargs("output_trace=%s", trace_name)) begin
      trace = $fopen(trace_name, "w");
      if (trace == 0) $error("output_monitor: cannot open %s", trace_name);
      $fdisplay(trace, "# core dec_valid:1 dec_symbol:5 dec_erasure:1 dec_margin:3 scan_out:8");
      $fdisplay(trace, "# fabric ahb_hreadyout:1 ahb_hresp:1 ahb_hrdata:32");
    end
  end

  always @(negedge core_rst_n) core_reset_seen = 1'b1;
  always @(negedge fabric_rst_n) fabric_reset_seen = 1'b1;

  // Values are written bit by bit, so that an X or Z in any one bit shows.
  always @(posedge core_clk) begin
    if (trace != 0 && core_reset_seen && core_rst_n === 1'b1)
      $fdisplay(trace, "%0.3f core %b %b %b %b %b",
                $realtime, dec_valid, dec_symbol, dec_erasure, dec_margin, scan_out);
  end

  always @(posedge fabric_clk) begin
    if (trace != 0 && fabric_reset_seen && fabric_rst_n === 1'b1)
      $fdisplay(trace, "%0.3f fabric %b %b %b",
                $realtime, ahb_hreadyout, ahb_hresp, ahb_hrdata);
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

endmodule

bind ppm_demapper output_monitor u_output_monitor (
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .fabric_clk   (fabric_clk),
  .fabric_rst_n (fabric_rst_n),
  .dec_valid    (dec_valid),
  .dec_symbol   (dec_symbol),
  .dec_erasure  (dec_erasure),
  .dec_margin   (dec_margin),
  .scan_out     (scan_out),
  .ahb_hreadyout(ahb_hreadyout),
  .ahb_hresp    (ahb_hresp),
  .ahb_hrdata   (ahb_hrdata)
);
