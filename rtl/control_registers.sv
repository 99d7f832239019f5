// -----------------------------------------------------------------------------
// control_registers.sv : host registers and host access routing
// -----------------------------------------------------------------------------

module control_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,
  input  logic        scan_en,

  // host access from the bridge
  input  logic        core_request,
  input  logic        core_write,
  input  logic [10:0] core_address,
  input  logic [31:0] core_write_data,
  output logic        core_done,
  output logic        core_error,
  output logic [31:0] core_read_data,

  // kernel table port
  output logic        table_request,
  output logic        table_write,
  output logic [9:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data,

  // survivor memory test port
  output logic        test_request,
  output logic        test_write,
  output logic [8:0]  test_address,
  output logic [31:0] test_write_data,
  input  logic        test_done,
  input  logic [31:0] test_read_data,

  // configuration
  output logic        enable,
  output logic        start,
  output logic [5:0]  dead_time,
  output logic [2:0]  average_shift,

  // events
  input  logic        symbol_event,
  input  logic        short_event,
  input  logic        extra_event,
  input  logic        decision_event,
  input  logic        block_dropped,
  input  logic [4:0]  dropped_count,
  input  logic        credit_overflow,
  input  logic        erasure_sent,

  // levels
  input  logic        flushed,
  input  logic [3:0]  credits,
  input  logic [8:0]  regime,
  input  logic [15:0] signal_average,
  input  logic [12:0] background_average
);

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic       register_window;
  logic       survivor_window;
  logic       table_window;
  logic [5:0] offset;
  logic       register_write;

  assign register_window = core_address[10:6] == 5'd0;
  assign survivor_window = core_address[10:9] == 2'b01;
  assign table_window    = core_address[10];
  assign offset          = core_address[5:0];
  assign register_write  = core_request & core_write & register_window;

  localparam logic [5:0] CTRL                = 6'd0;
  localparam logic [5:0] STATUS              = 6'd1;
  localparam logic [5:0] SYMBOL_COUNT        = 6'd2;
  localparam logic [5:0] DECISION_COUNT      = 6'd3;
  localparam logic [5:0] SHORT_COUNT         = 6'd4;
  localparam logic [5:0] EXTRA_COUNT         = 6'd5;
  localparam logic [5:0] DROP_BLOCK_COUNT    = 6'd6;
  localparam logic [5:0] DROP_DECISION_COUNT = 6'd7;
  localparam logic [5:0] FLUX                = 6'd8;
  localparam logic [5:0] LINK                = 6'd9;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic       ctrl_write;
  logic       ctrl_clk;
  logic [5:0] ctrl_dead_time;
  logic [2:0] ctrl_average_shift;

  assign ctrl_write = register_write & (offset == CTRL);

  clock_gate u_ctrl_gate (
    .clk      (clk),
    .enable   (ctrl_write),
    .scan_en  (scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable             <= 1'b0;
      ctrl_dead_time     <= 6'd0;
      ctrl_average_shift <= 3'd4;
    end else begin
      enable             <= core_write_data[0];
      ctrl_dead_time     <= core_write_data[13:8];
      ctrl_average_shift <= core_write_data[18:16];
    end
  end

  // start is high in the first enabled cycle
  logic starting;

  assign starting = ctrl_write & core_write_data[0] & ~enable;

  // start also drives the kernel table port, so the reset that clears it
  // asserts at a clock edge, as that of the port does.
  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      start <= 1'b0;
    end else begin
      start <= starting;
    end
  end

  // The pipeline takes the dead time and the average shift only at a start.
  // A later write, the disabling one included, would otherwise reach the
  // symbols of the stream still in flight.
  logic stream_clk;

  clock_gate u_stream_gate (
    .clk      (clk),
    .enable   (starting),
    .scan_en  (scan_en),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_time     <= 6'd0;
      average_shift <= 3'd4;
    end else begin
      dead_time     <= core_write_data[13:8];
      average_shift <= core_write_data[18:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // sticky bits 12:8, an event wins over its write-one-to-clear
  logic [4:0] sticky;
  logic [4:0] sticky_event;
  logic [4:0] sticky_clear;

  assign sticky_event = {erasure_sent, block_dropped, credit_overflow, extra_event, short_event};
  assign sticky_clear = (register_write & (offset == STATUS)) ? core_write_data[12:8] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 5'd0;
    end else begin
      sticky <= sticky_event | (sticky & ~sticky_clear);
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // 16-bit saturating counters at offsets 0x08 to 0x1C, in that order. A
  // clearing write wins over an event in the same cycle.
  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0] count_event;
  logic [4:0]          count_step [COUNTERS];
  logic [15:0]         count      [COUNTERS];

  assign count_event = {block_dropped, block_dropped, extra_event, short_event, decision_event, symbol_event};

  assign count_step[0] = 5'd1;
  assign count_step[1] = 5'd1;
  assign count_step[2] = 5'd1;
  assign count_step[3] = 5'd1;
  assign count_step[4] = 5'd1;
  assign count_step[5] = dropped_count;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clear;
    logic [15:0] value;
    logic [16:0] sum;
    logic        count_clk;

    assign clear    = register_write & (offset == SYMBOL_COUNT + 6'(i));
    assign sum      = {1'b0, value} + {12'd0, count_step[i]};
    assign count[i] = value;

    clock_gate u_count_gate (
      .clk      (clk),
      .enable   (count_event[i] | clear),
      .scan_en  (scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else if (clear) begin
        value <= 16'd0;
      end else if (sum[16]) begin
        value <= 16'hFFFF;
      end else begin
        value <= sum[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  logic [31:0] register_value;

  always_comb begin
    case (offset)
      CTRL:                register_value = {13'd0, ctrl_average_shift, 2'd0, ctrl_dead_time, 7'd0, enable};
      STATUS:              register_value = {19'd0, sticky, 6'd0, flushed, enable};
      SYMBOL_COUNT:        register_value = {16'd0, count[0]};
      DECISION_COUNT:      register_value = {16'd0, count[1]};
      SHORT_COUNT:         register_value = {16'd0, count[2]};
      EXTRA_COUNT:         register_value = {16'd0, count[3]};
      DROP_BLOCK_COUNT:    register_value = {16'd0, count[4]};
      DROP_DECISION_COUNT: register_value = {16'd0, count[5]};
      FLUX:                register_value = {signal_average, 3'd0, background_average};
      LINK:                register_value = {12'd0, credits, 7'd0, regime};
      default:             register_value = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Host access routing
  // ---------------------------------------------------------------------------

  // Registers, unmapped words and a closed survivor window answer in the
  // next cycle.
  logic local_done;
  logic refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_done <= 1'b0;
      refused    <= 1'b0;
    end else begin
      local_done <= core_request & ~table_window & ~(survivor_window & flushed);
      refused    <= core_request & survivor_window & ~flushed;
    end
  end

  // SRAM request flags
  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      table_request <= 1'b0;
      test_request  <= 1'b0;
    end else begin
      table_request <= (core_request & table_window) | (table_request & ~table_done);
      test_request  <= (core_request & survivor_window & flushed) | (test_request & ~test_done);
    end
  end

  // The bridge holds address, direction and data until core_done.
  assign table_write      = core_write;
  assign table_address    = core_address[9:0];
  assign table_write_data = core_write_data;
  assign test_write       = core_write;
  assign test_address     = core_address[8:0];
  assign test_write_data  = core_write_data;

  assign core_done  = local_done | (table_request & table_done) | (test_request & test_done);
  assign core_error = refused;

  always_comb begin
    if (table_request) begin
      core_read_data = table_read_data;
    end else if (test_request) begin
      core_read_data = test_read_data;
    end else if (register_window) begin
      core_read_data = register_value;
    end else begin
      core_read_data = 32'd0;
    end
  end

endmodule
