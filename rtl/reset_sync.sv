// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic meta;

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

endmodule
