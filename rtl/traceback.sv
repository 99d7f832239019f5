// -----------------------------------------------------------------------------
// traceback.sv : traceback scheduler and survivor reader
// -----------------------------------------------------------------------------

module traceback #(
  parameter int TRELLIS_STATES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        start,

  input  logic        symbol_valid,
  input  logic        survivor_write,
  input  logic [2:0]  newest_state,
  input  logic [2:0]  newest_margin,
  output logic [7:0]  write_address,

  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic [31:0] read_low,
  input  logic [31:0] read_high,

  input  logic [5:0]  fifo_free,
  output logic        fifo_write,
  output logic [4:0]  fifo_offset,
  output logic [8:0]  fifo_data,
  output logic        fifo_commit,
  output logic [5:0]  fifo_count,

  output logic        flushed,
  output logic        block_dropped,
  output logic [4:0]  dropped_count
);

  localparam int STATE_BITS  = $clog2(TRELLIS_STATES);
  localparam int OFFSET_BITS = 5 - STATE_BITS;

  localparam int STORE_DELAY = 22;
  localparam int BLOCK_SPAN  = 48;
  localparam int BLOCK_SIZE  = 16;

  // The age trigger fires at 270 cycles after the fifth beat. Stamps hold the
  // symbol_valid cycle (a + 2) and the flag is registered a cycle early, so
  // the stamp difference is compared against 270 - 2 - 1.
  localparam logic [8:0] AGE_LIMIT = 9'd267;

  // Stamp ring depth, from the span between the oldest undecided symbol u and
  // the newest arrival. With the engine idle there are at most 48 stored
  // symbols (the block trigger fires at 48) and 5 arrived but not yet stored
  // (23 cycles at one symbol in 5), 53 in all. At a trigger with 48 stored,
  // the newest of them had its symbol_valid by t - 23, and the reads take up
  // to 62 cycles with their write stalls, so symbols with symbol_valid in
  // t - 22 to t + 61 add at most 17, giving 65. The stamps of u to u + 15 are
  // not read again during that block, so 49 entries are live, and an entry
  // overwritten by u + 64 belongs to the block. A 64-entry ring covers both.
  // The stamps wrap at 512 cycles. An undecided stored symbol is read at an
  // age below 270 + 63, so the difference never wraps.
  localparam int RING_DEPTH = 64;

  // ---------------------------------------------------------------------------
  // Storage tracking
  // ---------------------------------------------------------------------------

  // symbol_valid delayed to cycle a + 24, so a symbol counts as stored from
  // a + 25 on without relying on the survivor write
  logic [STORE_DELAY-1:0] valid_delay;
  logic                   store_event;
  logic                   pipeline_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else if (start) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[STORE_DELAY-2:0], symbol_valid};
    end
  end

  assign store_event    = valid_delay[STORE_DELAY-1];
  assign pipeline_empty = ~symbol_valid & ~|valid_delay;

  // stored symbol count, also the ring address of the next survivor write
  logic [7:0] stored_count;
  logic       stored_load;
  logic       stored_clk;

  assign stored_load = start | store_event;

  clock_gate u_stored_gate (
    .clk      (clk),
    .enable   (stored_load),
    .scan_en  (scan_en),
    .gated_clk(stored_clk)
  );

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_count <= '0;
    end else if (start) begin
      stored_count <= '0;
    end else begin
      stored_count <= stored_count + 8'd1;
    end
  end

  assign write_address = stored_count;

  logic [7:0] newest_index;

  assign newest_index = stored_count - 8'd1;

  // ---------------------------------------------------------------------------
  // Arrival stamps
  // ---------------------------------------------------------------------------

  logic [8:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 9'd1;
    end
  end

  logic [5:0] arrival_index;
  logic       arrival_load;
  logic       arrival_clk;

  assign arrival_load = start | symbol_valid;

  clock_gate u_arrival_gate (
    .clk      (clk),
    .enable   (arrival_load),
    .scan_en  (scan_en),
    .gated_clk(arrival_clk)
  );

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_index <= '0;
    end else if (start) begin
      arrival_index <= '0;
    end else if (symbol_valid) begin
      arrival_index <= arrival_index + 6'd1;
    end
  end

  logic [8:0] stamp [RING_DEPTH];

  // Entries are not cleared by start. An entry is read only for a stored
  // symbol, and that symbol's arrival has rewritten it.
  for (genvar entry = 0; entry < RING_DEPTH; entry++) begin : g_stamp
    logic       stamp_load;
    logic       stamp_clk;
    logic [8:0] value;

    assign stamp_load = symbol_valid & ~start & (arrival_index == entry);

    clock_gate u_gate (
      .clk      (clk),
      .enable   (stamp_load),
      .scan_en  (scan_en),
      .gated_clk(stamp_clk)
    );

    always_ff @(posedge stamp_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cycle_count;
      end
    end

    assign stamp[entry] = value;
  end

  // ---------------------------------------------------------------------------
  // Undecided symbols
  // ---------------------------------------------------------------------------

  logic [5:0] oldest;
  logic [6:0] pending;
  logic       advance;
  logic [4:0] advance_count;
  logic [4:0] block_length;
  logic [4:0] length;
  logic       drop;
  logic       last_word;
  logic       oldest_load;
  logic       oldest_clk;
  logic       pending_load;
  logic       pending_clk;

  assign oldest_load  = start | advance;
  assign pending_load = start | store_event | advance;

  clock_gate u_oldest_gate (
    .clk      (clk),
    .enable   (oldest_load),
    .scan_en  (scan_en),
    .gated_clk(oldest_clk)
  );

  clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (pending_load),
    .scan_en  (scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge oldest_clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= '0;
    end else if (start) begin
      oldest <= '0;
    end else if (advance) begin
      oldest <= oldest + 6'(advance_count);
    end
  end

  // next count for each outcome, picked by the late trigger
  logic [6:0] pending_stored;
  logic [6:0] pending_decided;
  logic [6:0] pending_dropped;

  assign pending_stored  = pending + 7'(store_event);
  assign pending_decided = pending_stored - 7'(length);
  assign pending_dropped = (pending >= 7'(BLOCK_SIZE) ? pending - 7'(BLOCK_SIZE) : 7'd0)
                         + 7'(store_event);

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (start) begin
      pending <= '0;
    end else if (drop) begin
      pending <= pending_dropped;
    end else if (last_word) begin
      pending <= pending_decided;
    end else begin
      pending <= pending_stored;
    end
  end

  // Age of the oldest symbol, one cycle ahead. The count at which it is due
  // is registered from its stamp in the cycle before, so the flag is masked
  // for two cycles after the oldest symbol changes, when it still belongs to
  // the old one. The new oldest symbol cannot be due in either: after a block
  // of 16 it arrived at least 80 cycles after the old one, and after a
  // shorter block it was not yet stored at the trigger.
  logic [8:0] oldest_due;
  logic       oldest_moved;
  logic       aged;
  logic       aged_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_due   <= '0;
      oldest_moved <= 1'b0;
      aged         <= 1'b0;
      aged_valid   <= 1'b0;
    end else begin
      oldest_due   <= stamp[oldest] + AGE_LIMIT;
      oldest_moved <= start | advance;
      aged         <= (cycle_count - oldest_due) < 9'(512 - AGE_LIMIT);
      aged_valid   <= ~(start | advance | oldest_moved);
    end
  end

  // ---------------------------------------------------------------------------
  // Trigger
  // ---------------------------------------------------------------------------

  logic       busy;
  logic       trigger;
  logic       accept;
  logic       fifo_room;

  assign block_length = (pending >= 7'(BLOCK_SIZE)) ? 5'(BLOCK_SIZE) : pending[4:0];
  assign fifo_room    = fifo_free >= 6'(block_length);

  assign trigger = ~busy & ~start & (pending != 7'd0)
                 & ((pending >= 7'(BLOCK_SPAN)) | (aged & aged_valid) | (~enable & pipeline_empty));

  assign accept = trigger & fifo_room;
  assign drop   = trigger & ~fifo_room;

  // the count is cleared in the cycle after a drop
  logic drop_load;
  logic drop_clk;

  assign drop_load = drop | block_dropped;

  clock_gate u_drop_gate (
    .clk      (clk),
    .enable   (drop_load),
    .scan_en  (scan_en),
    .gated_clk(drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_dropped <= 1'b0;
      dropped_count <= '0;
    end else begin
      block_dropped <= drop;
      dropped_count <= drop ? block_length : 5'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Survivor reads
  // ---------------------------------------------------------------------------

  logic [5:0] reads_left;
  logic [7:0] read_pointer;
  logic [7:0] next_address;
  logic       issue;
  logic       issue_delayed;
  logic       data_ready;

  // a write in this cycle takes the next port cycle
  assign issue = ~start & ~survivor_write & (accept | (busy & (reads_left != 6'd0)));

  assign read_request = issue;
  assign read_address = busy ? read_pointer : newest_index;
  assign next_address = busy ? read_pointer - 8'd1 : stored_count - 8'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left <= '0;
    end else if (start) begin
      reads_left <= '0;
    end else if (accept && !issue) begin
      reads_left <= pending[5:0];
    end else if (accept) begin
      reads_left <= pending[5:0] - 6'd1;
    end else if (issue) begin
      reads_left <= reads_left - 6'd1;
    end
  end

  logic pointer_load;
  logic pointer_clk;

  assign pointer_load = accept | issue;

  clock_gate u_pointer_gate (
    .clk      (clk),
    .enable   (pointer_load),
    .scan_en  (scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (issue) begin
      read_pointer <= next_address;
    end else begin
      read_pointer <= read_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_delayed <= 1'b0;
      data_ready    <= 1'b0;
    end else if (start) begin
      issue_delayed <= 1'b0;
      data_ready    <= 1'b0;
    end else begin
      issue_delayed <= issue;
      data_ready    <= issue_delayed;
    end
  end

  // ---------------------------------------------------------------------------
  // Path walk
  // ---------------------------------------------------------------------------

  logic [STATE_BITS-1:0]     state;
  logic [TRELLIS_STATES-1:0] state_select;
  logic [2:0]                margin;
  logic [5:0]                walk_index;
  logic                      within_block;
  logic [63:0]               word;
  logic [7:0]                survivor_byte;
  logic [STATE_BITS-1:0]     byte_pred;
  logic [OFFSET_BITS-1:0]    byte_offset;
  logic [2:0]                byte_margin;
  logic                      final_word;
  logic                      walk_load;
  logic                      walk_clk;

  // Read data arrive after the falling edge, so the byte is picked by an
  // AND-OR on the state, which is held one-hot beside its binary copy. State
  // j of the first half is byte j of u_states_low, and state
  // TRELLIS_STATES/2 + j is byte j of u_states_high.
  assign word = {read_high, read_low};

  always_comb begin
    survivor_byte = '0;
    for (int s = 0; s < TRELLIS_STATES; s++) begin
      if (s < TRELLIS_STATES / 2) begin
        survivor_byte |= word[8*s +: 8] & {8{state_select[s]}};
      end else begin
        survivor_byte |= word[32 + 8*(s - TRELLIS_STATES/2) +: 8] & {8{state_select[s]}};
      end
    end
  end

  assign byte_pred     = survivor_byte[7 -: STATE_BITS];
  assign byte_offset   = survivor_byte[3 +: OFFSET_BITS];
  assign byte_margin   = survivor_byte[2:0];

  // the index compares are done a cycle early to keep them off the pending
  // update and the FIFO write
  assign last_word = data_ready & final_word & ~start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (last_word) begin
      busy <= 1'b0;
    end
  end

  assign walk_load = accept | data_ready;

  clock_gate u_walk_gate (
    .clk      (clk),
    .enable   (walk_load),
    .scan_en  (scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= '0;
      state_select <= '0;
      margin       <= '0;
      walk_index   <= '0;
      final_word   <= 1'b0;
      within_block <= 1'b0;
      length       <= '0;
    end else if (accept) begin
      state        <= newest_state[STATE_BITS-1:0];
      state_select <= TRELLIS_STATES'(1) << newest_state[STATE_BITS-1:0];
      margin       <= newest_margin;
      walk_index   <= pending[5:0] - 6'd1;
      final_word   <= pending == 7'd1;
      within_block <= (pending[5:0] - 6'd1) < 6'(block_length);
      length       <= block_length;
    end else begin
      state        <= byte_pred;
      state_select <= TRELLIS_STATES'(1) << byte_pred;
      margin       <= byte_margin;
      walk_index   <= walk_index - 6'd1;
      final_word   <= walk_index == 6'd1;
      within_block <= (walk_index - 6'd1) < 6'(length);
    end
  end

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------

  assign fifo_write  = data_ready & ~start & within_block;
  assign fifo_offset = walk_index[4:0];
  assign fifo_data   = {state, byte_offset, margin == 3'd0, margin};

  assign fifo_commit = last_word;
  assign fifo_count  = 6'(length);

  // A start clears the registers that the count feeds, so the count does not
  // wait for it.
  assign advance       = last_word | drop;
  assign advance_count = (data_ready & final_word) ? length : block_length;

  assign flushed = ~enable & pipeline_empty & (pending == 7'd0) & ~busy;

endmodule
