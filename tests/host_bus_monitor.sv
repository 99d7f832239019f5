// -----------------------------------------------------------------------------
// host_bus_monitor.sv : per-cycle trace of the AHB address inputs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// A sample is taken at each rising edge of fabric_clk once fabric_rst_n has
// been 0, in the same region as output_monitor, so that the samples with
// fabric_rst_n at 1 fall on the edges of the fabric samples of the output
// trace. The edges in reset are kept too, because a fabric reset ends every
// transfer in flight.
module host_bus_monitor (
  input logic        fabric_clk,
  input logic        fabric_rst_n,
  input logic        ahb_hsel,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [12:0] ahb_haddr,
  input logic        ahb_hready
);

  int    trace = 0;
  string trace_name;
  bit    fabric_reset_seen = 1'b0;

  // trace file and column names
  initial begin
    if ($value$plusargs("host_trace=%s", trace_name)) begin
      trace = $fopen(trace_name, "w");
      if (trace == 0) $error("host_bus_monitor: cannot open %s", trace_name);
      $fdisplay(trace, "# host fabric_rst_n:1 ahb_hsel:1 ahb_htrans:2 ahb_hwrite:1 ahb_haddr:13 ahb_hready:1");
    end
  end

  always @(negedge fabric_rst_n) fabric_reset_seen = 1'b1;

  always @(posedge fabric_clk) begin
    if (trace != 0 && fabric_reset_seen)
      $fdisplay(trace, "%0.3f host %b %b %b %b %b %b",
                $realtime, fabric_rst_n, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hready);
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

endmodule

bind ppm_demapper host_bus_monitor u_host_bus_monitor (
  .fabric_clk  (fabric_clk),
  .fabric_rst_n(fabric_rst_n),
  .ahb_hsel    (ahb_hsel),
  .ahb_htrans  (ahb_htrans),
  .ahb_hwrite  (ahb_hwrite),
  .ahb_haddr   (ahb_haddr),
  .ahb_hready  (ahb_hready)
);
