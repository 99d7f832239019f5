// -----------------------------------------------------------------------------
// kernel_fetch.sv : kernel table in four byte lanes, row fetch and host port
// -----------------------------------------------------------------------------

module kernel_fetch (
  input  logic        clk,
  input  logic        sram_rst_n,
  input  logic        scan_en,
  input  logic        start,

  input  logic        regime_valid,
  input  logic [8:0]  regime,
  output logic        row_valid,
  output logic [63:0] row,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [9:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic        table_done,
  output logic [31:0] table_read_data
);

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // a start drops the fetch of an old symbol, as the flux estimator does
  logic fetch;
  logic fetch_second;

  assign fetch = regime_valid & ~start;

  // A fetch holds the port for two cycles, word 0 and then word 1.
  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      fetch_second <= 1'b0;
    end else begin
      fetch_second <= fetch;
    end
  end

  // host access: grant, port cycle, data cycle, done
  logic [2:0] host_stage;
  logic       host_grant;

  assign host_grant = table_request & ~fetch & ~fetch_second & (host_stage == 3'b000);

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      host_stage <= '0;
    end else begin
      host_stage <= {host_stage[1:0], host_grant};
    end
  end

  assign table_done = host_stage[2];

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic select;
  logic write_enable;
  logic word_one;

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      select       <= 1'b0;
      write_enable <= 1'b0;
      word_one     <= 1'b0;
    end else begin
      select       <= fetch | fetch_second | host_grant;
      write_enable <= host_grant & table_write;
      word_one     <= fetch_second;
    end
  end

  // lane address 2r + w, the host's row and word fields
  logic       address_load;
  logic       address_clk;
  logic [9:0] address;

  assign address_load = fetch | fetch_second | host_grant;

  clock_gate u_address_gate (
    .clk      (clk),
    .enable   (address_load),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      address <= '0;
    end else if (fetch) begin
      address <= {regime, 1'b0};
    end else if (fetch_second) begin
      address <= {address[9:1], 1'b1};
    end else begin
      address <= table_address;
    end
  end

  logic        data_load;
  logic        data_clk;
  logic [31:0] write_data;

  assign data_load = host_grant & table_write;

  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (data_load),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= table_write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // Lane k holds byte k of every word.
  logic [31:0] lane_data;

  sram_1024x8 u_lane0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_select (select),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_data[7:0]),
    .read_data   (lane_data[7:0])
  );

  sram_1024x8 u_lane1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_select (select),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_data[15:8]),
    .read_data   (lane_data[15:8])
  );

  sram_1024x8 u_lane2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_select (select),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_data[23:16]),
    .read_data   (lane_data[23:16])
  );

  sram_1024x8 u_lane3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_select (select),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_data[31:24]),
    .read_data   (lane_data[31:24])
  );

  // ---------------------------------------------------------------------------
  // Word 0 and host read data
  // ---------------------------------------------------------------------------

  // Read data arrive after the falling edge. Word 0 of a fetch and a host
  // read are held at the lanes, and word 1 of a fetch goes to the row.
  logic        read_ready;
  logic        held_clk;
  logic [31:0] held_word;

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= select & ~write_enable & ~word_one;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_read
    logic       capture_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (read_ready),
      .scan_en  (scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk or negedge sram_rst_n) begin
      if (!sram_rst_n) begin
        value <= '0;
      end else begin
        value <= lane_data[8*lane +: 8];
      end
    end

    assign held_word[8*lane +: 8] = value;
  end

  assign table_read_data = held_word;

  // ---------------------------------------------------------------------------
  // Row
  // ---------------------------------------------------------------------------

  // fetch: word 0 port cycle, word 1 port cycle, word 1 data, row valid
  logic [2:0] fetch_stage;

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      fetch_stage <= '0;
      row_valid   <= 1'b0;
    end else if (start) begin
      fetch_stage <= '0;
      row_valid   <= 1'b0;
    end else begin
      fetch_stage <= {fetch_stage[1:0], regime_valid};
      row_valid   <= fetch_stage[2];
    end
  end

  // The correlator reads the row on the port through cycle a+13, and the next
  // symbol's row loads at the end of a+13 at the earliest. Word 1 comes
  // straight from the lanes, half a cycle after the falling edge.
  logic row_clk;

  clock_gate u_row_gate (
    .clk      (clk),
    .enable   (fetch_stage[2]),
    .scan_en  (scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      row <= '0;
    end else begin
      row <= {lane_data, held_word};
    end
  end

endmodule
