// -----------------------------------------------------------------------------
// reset_synchronizer.sv : reset release, or assertion too, at clock edges
// -----------------------------------------------------------------------------

module reset_synchronizer #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] stages;

  generate
    if (ASYNC_ASSERT) begin : g_async

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stages <= 2'b00;
        end else begin
          stages <= {stages[0], 1'b1};
        end
      end

    end else begin : g_sync

      // SRAM pin logic: the reset must also assert at an edge, so that no
      // pin changes inside a macro's setup window.
      always_ff @(posedge clk) begin
        stages <= {stages[0], rst_n};
      end

    end
  endgenerate

  assign sync_rst_n = test_mode ? rst_n : stages[1];

endmodule
