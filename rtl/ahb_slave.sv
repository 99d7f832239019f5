// -----------------------------------------------------------------------------
// ahb_slave.sv : AHB-Lite slave for the host window
// -----------------------------------------------------------------------------

module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // host bridge
  output logic        host_request,
  output logic        host_write,
  output logic [10:0] host_address,
  output logic [31:0] host_write_data,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_read_data
);

  // ahb_hburst and ahb_hprot stay unread: every burst beat is a single transfer.

  // ---------------------------------------------------------------------------
  // Core reset view
  // ---------------------------------------------------------------------------

  logic core_ready_seen;
  logic core_held;

  bit_synchronizer u_core_ready_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_rst_n),
    .q    (core_ready_seen)
  );

  // core_rst_n asserts asynchronously. It only counts once the synchronizer
  // has also dropped, so the response registers never sample that edge,
  // while its release, which is synchronous, counts at once.
  assign core_held = ~(core_ready_seen | core_rst_n);

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  logic selected;
  logic refused;
  logic bridged;

  assign selected = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign refused  = core_held | (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);
  assign bridged  = ahb_haddr[12] | ahb_haddr[11] | (ahb_haddr[10:8] == 3'b000);

  // address and direction
  logic address_clk;

  clock_gate u_address_gate (
    .clk      (clk),
    .enable   (selected),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_address <= 11'd0;
      host_write   <= 1'b0;
    end else begin
      host_address <= ahb_haddr[12:2];
      host_write   <= ahb_hwrite;
    end
  end

  // ---------------------------------------------------------------------------
  // Data phase
  // ---------------------------------------------------------------------------

  logic pending;
  logic first_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      first_cycle <= 1'b0;
    end else begin
      pending     <= selected ? bridged & ~refused : pending & ~host_done;
      first_cycle <= selected & bridged & ~refused;
    end
  end

  assign host_request = pending;

  // write data, held past the first cycle for a bridge still busy
  logic        hold_clk;
  logic [31:0] held_write_data;

  clock_gate u_write_data_gate (
    .clk      (clk),
    .enable   (first_cycle & host_write),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write_data <= 32'd0;
    end else begin
      held_write_data <= ahb_hwdata;
    end
  end

  assign host_write_data = first_cycle ? ahb_hwdata : held_write_data;

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (selected) begin
      ahb_hreadyout <= ~(refused | bridged);
      ahb_hresp     <= refused;
    end else if (ahb_hresp && !ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else if (pending) begin
      ahb_hreadyout <= host_done & ~host_error;
      ahb_hresp     <= host_done & host_error;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
  end

  // Read data stay zero outside the completing cycle of a bridge read, which
  // gives unmapped reads their zero without a decode in front of the register.
  logic read_complete;

  assign read_complete = pending & host_done & ~host_error & ~host_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_complete ? host_read_data : 32'd0;
    end
  end

endmodule
