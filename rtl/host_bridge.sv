// -----------------------------------------------------------------------------
// host_bridge.sv : four-phase host access bridge between clocks
// -----------------------------------------------------------------------------

module host_bridge (
  // fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        fabric_core_rst_n,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_fabric_rst_n,

  input  logic        scan_en,

  // from the AHB slave
  input  logic        host_request,
  input  logic        host_write,
  input  logic [10:0] host_address,
  input  logic [31:0] host_write_data,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_read_data,

  // to the control registers
  output logic        core_request,
  output logic        core_write,
  output logic [10:0] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_read_data
);

  logic request;
  logic acknowledge;

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------

  logic       acknowledge_seen;
  logic       core_ready_seen;
  logic       core_held;
  logic [1:0] fabric_settle;
  logic       launch;

  bit_synchronizer u_acknowledge_sync (
    .clk  (fabric_clk),
    .rst_n(fabric_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  bit_synchronizer u_core_ready_sync (
    .clk  (fabric_clk),
    .rst_n(fabric_rst_n),
    .d    (fabric_core_rst_n),
    .q    (core_ready_seen)
  );

  // Asynchronous assertion is masked until the synchronizer follows it.
  assign core_held = ~(core_ready_seen | fabric_core_rst_n);

  // The acknowledge synchronizer reads low for two cycles after a fabric
  // reset whatever the core holds, so it is not trusted before then.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_settle <= 2'b00;
    end else begin
      fabric_settle <= {fabric_settle[0], 1'b1};
    end
  end

  assign launch = host_request & ~request & ~acknowledge_seen & fabric_settle[1] & ~core_held;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= launch | (request & ~acknowledge_seen & ~core_held);
    end
  end

  // Address, direction and write data have no reset and load only at launch,
  // so no reset on either side can leave the core a mixed word.
  logic launch_clk;

  clock_gate u_launch_gate (
    .clk      (fabric_clk),
    .enable   (launch),
    .scan_en  (scan_en),
    .gated_clk(launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    core_write      <= host_write;
    core_address    <= host_address;
    core_write_data <= host_write_data;
  end

  // completion, or abandon while the core is held in reset
  logic        response_error;
  logic [31:0] response_data;

  assign host_done      = (request & acknowledge_seen) | (host_request & core_held);
  assign host_error     = core_held | response_error;
  assign host_read_data = response_data;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic       request_seen;
  logic       fabric_ready;
  logic [1:0] core_settle;
  logic       armed;
  logic       busy;
  logic       respond;

  bit_synchronizer u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  bit_synchronizer u_fabric_ready_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (core_fabric_rst_n),
    .q    (fabric_ready)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settle <= 2'b00;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
    end
  end

  // A request is taken only after it has been seen low, or the fabric seen
  // in reset, since the last one was taken or the core side was reset.
  assign core_request = request_seen & armed & fabric_ready & ~busy & ~acknowledge;

  // An access whose request was withdrawn by a fabric reset completes
  // without an acknowledge, so a later request never sees a stale one.
  assign respond = busy & core_done & ~armed & fabric_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed       <= 1'b0;
      busy        <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed       <= ~core_request & (armed | (core_settle[1] & ~(request_seen & fabric_ready)));
      busy        <= core_request | (busy & ~core_done);
      acknowledge <= respond | (acknowledge & ~armed);
    end
  end

  // read data and error, loaded only as the acknowledge rises
  logic respond_clk;

  clock_gate u_respond_gate (
    .clk      (core_clk),
    .enable   (respond),
    .scan_en  (scan_en),
    .gated_clk(respond_clk)
  );

  always_ff @(posedge respond_clk) begin
    response_error <= core_error;
    response_data  <= core_read_data;
  end

endmodule
