// -----------------------------------------------------------------------------
// ppm_demapper.sv : PPM slot demapper with trellis correction
// -----------------------------------------------------------------------------

module ppm_demapper #(
  parameter int TRELLIS_STATES = 8
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // slot counts from the binner
  input  logic        slot_valid,
  input  logic        slot_first,
  input  logic [31:0] slot_counts,

  // decisions to the decoder
  output logic        dec_valid,
  output logic [4:0]  dec_symbol,
  output logic        dec_erasure,
  output logic [2:0]  dec_margin,
  input  logic        dec_credit,

  // AHB-Lite slave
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

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // SRAM pin logic and the registers that feed its pins: asserted and
  // released at core_clk edges
  logic sram_rst_n;

  reset_synchronizer #(.ASYNC_ASSERT(0)) u_sram_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .sync_rst_n(sram_rst_n)
  );

  // fabric reset as seen by the core side of the bridge
  logic core_fabric_rst_n;

  reset_synchronizer #(.ASYNC_ASSERT(1)) u_fabric_reset_core (
    .clk       (core_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode),
    .sync_rst_n(core_fabric_rst_n)
  );

  // core reset as seen by the fabric side of the bridge
  logic fabric_core_rst_n;

  reset_synchronizer #(.ASYNC_ASSERT(1)) u_core_reset_fabric (
    .clk       (fabric_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .sync_rst_n(fabric_core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic        enable;
  logic        start;
  logic [5:0]  dead_time;
  logic [2:0]  average_shift;

  // ---------------------------------------------------------------------------
  // Slot input
  // ---------------------------------------------------------------------------

  logic         symbol_valid;
  logic [167:0] symbol_slots;
  logic [2:0]   symbol_dropped;
  logic         short_event;
  logic         extra_event;

  slot_input u_slot_input (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .start         (start),
    .slot_valid    (slot_valid),
    .slot_first    (slot_first),
    .slot_counts   (slot_counts),
    .symbol_valid  (symbol_valid),
    .symbol_slots  (symbol_slots),
    .symbol_dropped(symbol_dropped),
    .short_event   (short_event),
    .extra_event   (extra_event)
  );

  // ---------------------------------------------------------------------------
  // Flux estimator
  // ---------------------------------------------------------------------------

  logic        regime_valid;
  logic [8:0]  regime;
  logic [15:0] signal_average;
  logic [12:0] background_average;

  flux_estimator u_flux_estimator (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .sram_rst_n        (sram_rst_n),
    .scan_en           (scan_en),
    .start             (start),
    .average_shift     (average_shift),
    .symbol_valid      (symbol_valid),
    .symbol_slots      (symbol_slots),
    .regime_valid      (regime_valid),
    .regime            (regime),
    .signal_average    (signal_average),
    .background_average(background_average)
  );

  // ---------------------------------------------------------------------------
  // Kernel fetch
  // ---------------------------------------------------------------------------

  logic        row_valid;
  logic [63:0] row;
  logic        table_request;
  logic        table_write;
  logic [9:0]  table_address;
  logic [31:0] table_write_data;
  logic        table_done;
  logic [31:0] table_read_data;

  kernel_fetch u_kernel_fetch (
    .clk             (core_clk),
    .sram_rst_n      (sram_rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .regime_valid    (regime_valid),
    .regime          (regime),
    .row_valid       (row_valid),
    .row             (row),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_write_data(table_write_data),
    .table_done      (table_done),
    .table_read_data (table_read_data)
  );

  // ---------------------------------------------------------------------------
  // Correlator
  // ---------------------------------------------------------------------------

  logic        metrics_valid;
  logic [479:0] branch_metrics;
  logic [11:0] metrics_penalty;
  logic [11:0] metrics_threshold;
  logic [2:0]  metrics_dropped;

  correlator u_correlator (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (start),
    .symbol_valid     (symbol_valid),
    .symbol_slots     (symbol_slots),
    .symbol_dropped   (symbol_dropped),
    .row_valid        (row_valid),
    .row              (row),
    .metrics_valid    (metrics_valid),
    .branch_metrics   (branch_metrics),
    .metrics_penalty  (metrics_penalty),
    .metrics_threshold(metrics_threshold),
    .metrics_dropped  (metrics_dropped)
  );

  // ---------------------------------------------------------------------------
  // Trellis
  // ---------------------------------------------------------------------------

  logic        survivor_write;
  logic [31:0] survivor_low;
  logic [31:0] survivor_high;
  logic [2:0]  newest_state;
  logic [2:0]  newest_margin;

  trellis #(.TRELLIS_STATES(TRELLIS_STATES)) u_trellis (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (start),
    .dead_time        (dead_time),
    .metrics_valid    (metrics_valid),
    .branch_metrics   (branch_metrics),
    .metrics_penalty  (metrics_penalty),
    .metrics_threshold(metrics_threshold),
    .metrics_dropped  (metrics_dropped),
    .survivor_write   (survivor_write),
    .survivor_low     (survivor_low),
    .survivor_high    (survivor_high),
    .newest_state     (newest_state),
    .newest_margin    (newest_margin)
  );

  // ---------------------------------------------------------------------------
  // Survivor memory
  // ---------------------------------------------------------------------------

  logic        read_request;
  logic [7:0]  read_address;
  logic [31:0] read_low;
  logic [31:0] read_high;
  logic [7:0]  write_address;
  logic        test_request;
  logic        test_write;
  logic [8:0]  test_address;
  logic [31:0] test_write_data;
  logic        test_done;
  logic [31:0] test_read_data;

  survivor_memory u_survivor_memory (
    .clk            (core_clk),
    .sram_rst_n     (sram_rst_n),
    .scan_en        (scan_en),
    .survivor_write (survivor_write),
    .write_address  (write_address),
    .survivor_low   (survivor_low),
    .survivor_high  (survivor_high),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_low       (read_low),
    .read_high      (read_high),
    .test_request   (test_request),
    .test_write     (test_write),
    .test_address   (test_address),
    .test_write_data(test_write_data),
    .test_done      (test_done),
    .test_read_data (test_read_data)
  );

  // ---------------------------------------------------------------------------
  // Traceback
  // ---------------------------------------------------------------------------

  logic        fifo_write;
  logic [4:0]  fifo_offset;
  logic [8:0]  fifo_data;
  logic        fifo_commit;
  logic [5:0]  fifo_count;
  logic [5:0]  fifo_free;
  logic        flushed;
  logic        block_dropped;
  logic [4:0]  dropped_count;

  traceback #(.TRELLIS_STATES(TRELLIS_STATES)) u_traceback (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .start         (start),
    .symbol_valid  (symbol_valid),
    .survivor_write(survivor_write),
    .newest_state  (newest_state),
    .newest_margin (newest_margin),
    .write_address (write_address),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_low      (read_low),
    .read_high     (read_high),
    .fifo_free     (fifo_free),
    .fifo_write    (fifo_write),
    .fifo_offset   (fifo_offset),
    .fifo_data     (fifo_data),
    .fifo_commit   (fifo_commit),
    .fifo_count    (fifo_count),
    .flushed       (flushed),
    .block_dropped (block_dropped),
    .dropped_count (dropped_count)
  );

  // ---------------------------------------------------------------------------
  // Decision link
  // ---------------------------------------------------------------------------

  logic       decision_sent;
  logic       credit_overflow;
  logic [3:0] credits;

  decision_link u_decision_link (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fifo_free      (fifo_free),
    .fifo_write     (fifo_write),
    .fifo_offset    (fifo_offset),
    .fifo_data      (fifo_data),
    .fifo_commit    (fifo_commit),
    .fifo_count     (fifo_count),
    .dec_valid      (dec_valid),
    .dec_symbol     (dec_symbol),
    .dec_erasure    (dec_erasure),
    .dec_margin     (dec_margin),
    .dec_credit     (dec_credit),
    .decision_sent  (decision_sent),
    .credit_overflow(credit_overflow),
    .credits        (credits)
  );

  // ---------------------------------------------------------------------------
  // AHB slave and host bridge
  // ---------------------------------------------------------------------------

  logic        host_request;
  logic        host_write;
  logic [10:0] host_address;
  logic [31:0] host_write_data;
  logic        host_done;
  logic        host_error;
  logic [31:0] host_read_data;

  ahb_slave u_ahb_slave (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_n),
    .core_rst_n      (fabric_core_rst_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_done       (host_done),
    .host_error      (host_error),
    .host_read_data  (host_read_data)
  );

  logic        core_request;
  logic        core_write;
  logic [10:0] core_address;
  logic [31:0] core_write_data;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_read_data;

  host_bridge u_host_bridge (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .fabric_core_rst_n(fabric_core_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (sram_rst_n),
    .core_fabric_rst_n(core_fabric_rst_n),
    .scan_en          (scan_en),
    .host_request     (host_request),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_write_data  (host_write_data),
    .host_done        (host_done),
    .host_error       (host_error),
    .host_read_data   (host_read_data),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_done        (core_done),
    .core_error       (core_error),
    .core_read_data   (core_read_data)
  );

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  // a decision that leaves on the link with its erasure flag
  logic erasure_sent;

  assign erasure_sent = dec_valid & dec_erasure;

  control_registers u_control_registers (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .sram_rst_n        (sram_rst_n),
    .scan_en           (scan_en),
    .core_request      (core_request),
    .core_write        (core_write),
    .core_address      (core_address),
    .core_write_data   (core_write_data),
    .core_done         (core_done),
    .core_error        (core_error),
    .core_read_data    (core_read_data),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .test_request      (test_request),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .test_done         (test_done),
    .test_read_data    (test_read_data),
    .enable            (enable),
    .start             (start),
    .dead_time         (dead_time),
    .average_shift     (average_shift),
    .symbol_event      (symbol_valid),
    .short_event       (short_event),
    .extra_event       (extra_event),
    .decision_event    (decision_sent),
    .block_dropped     (block_dropped),
    .dropped_count     (dropped_count),
    .credit_overflow   (credit_overflow),
    .erasure_sent      (erasure_sent),
    .flushed           (flushed),
    .credits           (credits),
    .regime            (regime),
    .signal_average    (signal_average),
    .background_average(background_average)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement and drive these outputs then.
  assign scan_out = 8'h00;

endmodule
