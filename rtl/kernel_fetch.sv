// -----------------------------------------------------------------------------
// kernel_fetch.sv : kernel table banks, row fetch and host port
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

  assign fetch = regime_valid & ~start;

  // host access: grant, port cycle, data cycle, done
  logic [2:0] host_stage;
  logic       host_grant;

  assign host_grant = table_request & ~fetch & (host_stage == 3'b000);

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      host_stage <= '0;
    end else begin
      host_stage <= {host_stage[1:0], host_grant};
    end
  end

  assign table_done = host_stage[2];

  // macro order: bank 0 word 0, bank 0 word 1, bank 1 word 0, bank 1 word 1
  logic [3:0] fetch_select;
  logic [3:0] host_select;

  assign fetch_select = regime[8] ? 4'b1100 : 4'b0011;
  assign host_select  = 4'b0001 << {table_address[9], table_address[0]};

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [3:0] select;
  logic       write_enable;

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      select       <= '0;
      write_enable <= 1'b0;
    end else begin
      select       <= fetch ? fetch_select : (host_grant ? host_select : 4'b0000);
      write_enable <= host_grant & table_write;
    end
  end

  logic       address_load;
  logic       address_clk;
  logic [7:0] address;

  assign address_load = fetch | host_grant;

  clock_gate u_address_gate (
    .clk      (clk),
    .enable   (address_load),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      address <= '0;
    end else begin
      address <= fetch ? regime[7:0] : table_address[8:1];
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
  // Macros and read data
  // ---------------------------------------------------------------------------

  logic [31:0] macro_data [4];
  logic [31:0] read_data  [4];
  logic [3:0]  read_ready;

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      read_ready <= '0;
    end else begin
      read_ready <= select & ~{4{write_enable}};
    end
  end

  sram_256x32 u_bank0_low (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_select (select[0]),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data[0])
  );

  sram_256x32 u_bank0_high (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_select (select[1]),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data[1])
  );

  sram_256x32 u_bank1_low (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_select (select[2]),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data[2])
  );

  sram_256x32 u_bank1_high (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_select (select[3]),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data[3])
  );

  // Read data arrive after the falling edge, so each macro output is
  // registered before the bank multiplexer.
  for (genvar macro = 0; macro < 4; macro++) begin : g_read
    logic        capture_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (read_ready[macro]),
      .scan_en  (scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk or negedge sram_rst_n) begin
      if (!sram_rst_n) begin
        value <= '0;
      end else begin
        value <= macro_data[macro];
      end
    end

    assign read_data[macro] = value;
  end

  // ---------------------------------------------------------------------------
  // Row
  // ---------------------------------------------------------------------------

  // fetch: port cycle, data cycle, bank multiplexer, row valid
  logic [2:0] fetch_stage;
  logic       fetch_bank;

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      fetch_stage <= '0;
      row_valid   <= 1'b0;
      fetch_bank  <= 1'b0;
    end else if (start) begin
      fetch_stage <= '0;
      row_valid   <= 1'b0;
    end else begin
      fetch_stage <= {fetch_stage[1:0], regime_valid};
      row_valid   <= fetch_stage[2];
      fetch_bank  <= regime_valid ? regime[8] : fetch_bank;
    end
  end

  // The correlator reads the row on the port through cycle a+13, and the next
  // symbol's row loads at the end of a+13 at the earliest.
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
    end else if (fetch_bank) begin
      row <= {read_data[3], read_data[2]};
    end else begin
      row <= {read_data[1], read_data[0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Host read data
  // ---------------------------------------------------------------------------

  logic [1:0] host_macro;

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      host_macro <= '0;
    end else if (host_grant) begin
      host_macro <= {table_address[9], table_address[0]};
    end
  end

  assign table_read_data = read_data[host_macro];

endmodule
