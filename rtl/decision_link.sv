// -----------------------------------------------------------------------------
// decision_link.sv : decision FIFO and credit link to the decoder
// -----------------------------------------------------------------------------

module decision_link (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  output logic [5:0] fifo_free,
  input  logic       fifo_write,
  input  logic [4:0] fifo_offset,
  input  logic [8:0] fifo_data,
  input  logic       fifo_commit,
  input  logic [5:0] fifo_count,

  output logic       dec_valid,
  output logic [4:0] dec_symbol,
  output logic       dec_erasure,
  output logic [2:0] dec_margin,
  input  logic       dec_credit,

  output logic       decision_sent,
  output logic       credit_overflow,
  output logic [3:0] credits
);

  localparam int         DEPTH        = 32;
  localparam logic [3:0] CREDIT_LIMIT = 4'd8;

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------

  logic [4:0] commit_pointer;
  logic [4:0] send_pointer;
  logic       send;
  logic       commit_clk;
  logic       send_clk;
  logic       free_load;
  logic       free_clk;

  assign free_load = send | fifo_commit;

  clock_gate u_commit_gate (
    .clk      (clk),
    .enable   (fifo_commit),
    .scan_en  (scan_en),
    .gated_clk(commit_clk)
  );

  clock_gate u_send_gate (
    .clk      (clk),
    .enable   (send),
    .scan_en  (scan_en),
    .gated_clk(send_clk)
  );

  clock_gate u_free_gate (
    .clk      (clk),
    .enable   (free_load),
    .scan_en  (scan_en),
    .gated_clk(free_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pointer <= '0;
    end else if (fifo_commit) begin
      commit_pointer <= commit_pointer + fifo_count[4:0];
    end
  end

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_pointer <= '0;
    end else if (send) begin
      send_pointer <= send_pointer + 5'd1;
    end
  end

  // The commit comes after the start, late in the cycle, so it only picks
  // between the two counts. The kept net stops synthesis from folding it back
  // into the sum.
  logic [5:0] free_sent;
  (* keep *) logic [5:0] free_committed;

  assign free_sent      = fifo_free + 6'(send);
  assign free_committed = free_sent - fifo_count;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_free <= 6'(DEPTH);
    end else if (fifo_commit) begin
      fifo_free <= free_committed;
    end else begin
      fifo_free <= free_sent;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [4:0] write_pointer;
  logic [8:0] entry [DEPTH];

  // blocks are written out of order, relative to the committed end
  assign write_pointer = commit_pointer + fifo_offset;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic       entry_load;
    logic       entry_clk;
    logic [8:0] value;

    assign entry_load = fifo_write & (write_pointer == index);

    clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_load),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= fifo_data;
      end
    end

    assign entry[index] = value;
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic credit_returned;
  logic credit_counted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= dec_credit;
    end
  end

  // a credit returned at the limit counts only if one is spent in that cycle
  assign credit_overflow = credit_returned & (credits == CREDIT_LIMIT) & ~send;
  assign credit_counted  = credit_returned & ~credit_overflow;

  logic credit_load;
  logic credit_clk;

  assign credit_load = credit_counted | send;

  clock_gate u_credit_gate (
    .clk      (clk),
    .enable   (credit_load),
    .scan_en  (scan_en),
    .gated_clk(credit_clk)
  );

  always_ff @(posedge credit_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_LIMIT;
    end else begin
      credits <= credits + 4'(credit_counted) - 4'(send);
    end
  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  assign send = (fifo_free != 6'(DEPTH)) & (credits != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= send;
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (send),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_symbol  <= '0;
      dec_erasure <= 1'b0;
      dec_margin  <= '0;
    end else begin
      {dec_symbol, dec_erasure, dec_margin} <= entry[send_pointer];
    end
  end

  assign decision_sent = dec_valid;

endmodule
