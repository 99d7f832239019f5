// -----------------------------------------------------------------------------
// survivor_memory.sv : survivor ring macros and their port
// -----------------------------------------------------------------------------

module survivor_memory (
  input  logic        clk,
  input  logic        sram_rst_n,
  input  logic        scan_en,

  input  logic        survivor_write,
  input  logic [7:0]  write_address,
  input  logic [31:0] survivor_low,
  input  logic [31:0] survivor_high,

  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic [31:0] read_low,
  output logic [31:0] read_high,

  input  logic        test_request,
  input  logic        test_write,
  input  logic [8:0]  test_address,
  input  logic [31:0] test_write_data,
  output logic        test_done,
  output logic [31:0] test_read_data
);

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // test access: grant, port cycle, data cycle, done
  logic [2:0] test_stage;
  logic       test_grant;
  logic       test_high;

  assign test_grant = test_request & ~survivor_write & ~read_request & (test_stage == 3'b000);

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      test_stage <= '0;
    end else begin
      test_stage <= {test_stage[1:0], test_grant};
    end
  end

  assign test_done = test_stage[2];

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic select_low;
  logic select_high;
  logic write_enable;

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      select_low   <= 1'b0;
      select_high  <= 1'b0;
      write_enable <= 1'b0;
      test_high    <= 1'b0;
    end else begin
      select_low   <= survivor_write | read_request | (test_grant & ~test_address[8]);
      select_high  <= survivor_write | read_request | (test_grant & test_address[8]);
      write_enable <= survivor_write | (test_grant & test_write);
      test_high    <= test_grant ? test_address[8] : test_high;
    end
  end

  logic       address_load;
  logic       address_clk;
  logic [7:0] address;

  assign address_load = survivor_write | read_request | test_grant;

  clock_gate u_address_gate (
    .clk      (clk),
    .enable   (address_load),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      address <= '0;
    end else if (survivor_write) begin
      address <= write_address;
    end else if (read_request) begin
      address <= read_address;
    end else begin
      address <= test_address[7:0];
    end
  end

  logic        data_load;
  logic        data_clk;
  logic [31:0] data_low;
  logic [31:0] data_high;

  // A test write that waits behind a read loads its data early, which keeps
  // the read arbitration off the gate enable. The registers reach the array
  // only in a write, and every write loads them in its own grant cycle.
  assign data_load = survivor_write | (test_request & test_write & (test_stage == 3'b000));

  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (data_load),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      data_low  <= '0;
      data_high <= '0;
    end else if (survivor_write) begin
      data_low  <= survivor_low;
      data_high <= survivor_high;
    end else begin
      data_low  <= test_write_data;
      data_high <= test_write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  sram_256x32 u_states_low (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_select (select_low),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (data_low),
    .read_data   (read_low)
  );

  sram_256x32 u_states_high (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_select (select_high),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (data_high),
    .read_data   (read_high)
  );

  // ---------------------------------------------------------------------------
  // Test read data
  // ---------------------------------------------------------------------------

  logic test_capture;
  logic capture_clk;

  assign test_capture = test_stage[1];

  clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (test_capture),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      test_read_data <= '0;
    end else begin
      test_read_data <= test_high ? read_high : read_low;
    end
  end

endmodule
