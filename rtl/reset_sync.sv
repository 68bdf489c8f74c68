// Reset synchronizer

module reset_sync #(
  // Assert at a clock edge as well, for a domain whose clock runs through the reset
  parameter bit CLOCKED_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic meta;

  if (CLOCKED_ASSERT) begin : g_clocked
    logic reset_n;

    // Assert and release after two clock edges. Every load then sees the
    // reset at the same edge, which logic that the reset must not clear needs.
    always_ff @(posedge clk) begin
      meta <= reset_n_async;
      reset_n <= meta;
    end

    assign reset = !reset_n;
  end else begin : g_at_once
    // Assert at once, release after two clock edges
    always_ff @(posedge clk or negedge reset_n_async) begin
      if (!reset_n_async) begin
        meta <= 1'b1;
        reset <= 1'b1;
      end else begin
        meta <= 1'b0;
        reset <= meta;
      end
    end
  end

endmodule
