// -----------------------------------------------------------------------------
// transfer_hold.sv : listed host transfers held one fabric cycle
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module transfer_hold (
  input logic        fabric_clk,
  input logic        fabric_rst_n,
  input logic        ahb_hsel,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [12:0] ahb_haddr,
  input logic        ahb_hready,
  input logic        slave_hreadyout,
  input logic        slave_hresp,
  input logic [31:0] slave_hrdata
);

  // ---------------------------------------------------------------------------
  // Transfer list
  // ---------------------------------------------------------------------------

  // Each line names a table transfer that the x8 derivative ended by OKAY, by
  // its number among the address phases, with its address, direction and
  // length in fabric cycles.
  logic [12:0] listed_address [int];
  bit          listed_write   [int];
  int          listed_length  [int];
  string       list_name;

  initial begin
    int          list;
    int          fields;
    int          number;
    logic [12:0] address;
    string       direction;
    int          length;

    if (!$value$plusargs("held_transfers=%s", list_name)) begin
      $error("transfer_hold: no +held_transfers list");
    end else begin
      list = $fopen(list_name, "r");
      if (list == 0) begin
        $error("transfer_hold: cannot open %s", list_name);
      end else begin
        fields = $fscanf(list, "%d %h %s %d", number, address, direction, length);
        while (fields == 4 && (direction == "read" || direction == "write")) begin
          listed_address[number] = address;
          listed_write[number] = direction == "write";
          listed_length[number] = length;
          fields = $fscanf(list, "%d %h %s %d", number, address, direction, length);
        end
        if (fields != -1)
          $error("transfer_hold: %s holds a line that is not NUMBER ADDRESS read|write LENGTH", list_name);
        $fclose(list);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer count and hold
  // ---------------------------------------------------------------------------

  // Address phases are counted from the first fabric reset on, at the edges
  // with fabric_rst_n at 1, as the host trace counts them.
  bit          fabric_reset_seen = 1'b0;
  int          started           = 0;
  int          held              = 0;
  int          data_number;
  int          data_cycle;
  int          data_length;
  bit          data_listed;
  bit          out_of_step = 1'b0;
  bit          replay;
  logic        hold;
  logic        held_hresp;
  logic [31:0] held_hrdata;

  always @(negedge fabric_rst_n) fabric_reset_seen = 1'b1;

  // A listed transfer that the slave ends by OKAY one cycle before the
  // derivative did gets one wait state more, and its completion follows in
  // the next cycle. A transfer that ends at any other length passes as it is.
  assign hold = data_listed & ~replay & slave_hreadyout & ~slave_hresp
                & (data_cycle == data_length - 1);

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      data_listed <= 1'b0;
      replay      <= 1'b0;
    end else begin
      replay <= hold;
      if (hold) begin
        held_hresp  <= slave_hresp;
        held_hrdata <= slave_hrdata;
        held++;
        $display("transfer_hold: transfer %0d, %s 0x%04h, held in data cycle %0d, ending at %0.3f ns",
                 data_number, listed_write[data_number] ? "write" : "read", listed_address[data_number],
                 data_cycle, $realtime);
      end

      // Address phase, or the next data cycle. Once a transfer differs from
      // the list the runs are out of step, and the comparison fails on the
      // message, so nothing more is held.
      if (fabric_reset_seen && ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        started++;
        data_number <= started;
        data_cycle  <= 1;
        data_listed <= 1'b0;
        if (listed_address.exists(started) && !out_of_step) begin
          if (ahb_haddr === listed_address[started] && ahb_hwrite === listed_write[started]) begin
            data_listed <= 1'b1;
            data_length <= listed_length[started];
          end else begin
            $display("transfer_hold: transfer %0d is %s 0x%04h, listed as %s 0x%04h, nothing held from here",
                     started, ahb_hwrite ? "write" : "read", ahb_haddr, listed_write[started] ? "write" : "read",
                     listed_address[started]);
            out_of_step = 1'b1;
          end
        end
      end else if (ahb_hready) begin
        data_listed <= 1'b0;
      end else begin
        data_cycle <= data_cycle + 1;
      end
    end
  end

  final $display("transfer_hold: %0d of %0d listed transfers held", held, listed_address.num());

  // ---------------------------------------------------------------------------
  // Response seen by the bus
  // ---------------------------------------------------------------------------

  logic        shown_hreadyout;
  logic        shown_hresp;
  logic [31:0] shown_hrdata;

  // Read data are zero in the added wait state, as in the slave's own.
  always_comb begin
    if (replay) begin
      shown_hreadyout = 1'b1;
      shown_hresp     = held_hresp;
      shown_hrdata    = held_hrdata;
    end else if (hold) begin
      shown_hreadyout = 1'b0;
      shown_hresp     = 1'b0;
      shown_hrdata    = 32'd0;
    end else begin
      shown_hreadyout = slave_hreadyout;
      shown_hresp     = slave_hresp;
      shown_hrdata    = slave_hrdata;
    end
  end

  // The block's output ports are forced, and the slave's registers behind
  // them are left alone. The testbench wires hreadyout back to the block's
  // hready input, so the testbench, that input and the output trace all see
  // the added wait state.
  initial begin
    force ppm_demapper.ahb_hreadyout = shown_hreadyout;
    force ppm_demapper.ahb_hresp     = shown_hresp;
    force ppm_demapper.ahb_hrdata    = shown_hrdata;
  end

endmodule

bind ppm_demapper transfer_hold u_transfer_hold (
  .fabric_clk     (fabric_clk),
  .fabric_rst_n   (fabric_rst_n),
  .ahb_hsel       (ahb_hsel),
  .ahb_htrans     (ahb_htrans),
  .ahb_hwrite     (ahb_hwrite),
  .ahb_haddr      (ahb_haddr),
  .ahb_hready     (ahb_hready),
  .slave_hreadyout(u_ahb_slave.ahb_hreadyout),
  .slave_hresp    (u_ahb_slave.ahb_hresp),
  .slave_hrdata   (u_ahb_slave.ahb_hrdata)
);
