// Elastic buffer watermarks

module eb_watermark_source
  import link_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  load,
  input  logic [LANES-1:0][4:0] add_setting,
  input  logic [LANES-1:0][4:0] drop_setting,
  output logic [LANES-1:0][4:0] add_watermark,
  output logic [LANES-1:0][4:0] drop_watermark
);

  // Copy the register settings next to the buffers
  // The copy loads only at the start of a data block or while the lanes are not
  // deskewed, so that both decisions of one SKP block see the same pair.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        add_watermark[lane] <= EB_ADD_WATERMARK;
        drop_watermark[lane] <= EB_DROP_WATERMARK;
      end else if (load) begin
        add_watermark[lane] <= add_setting[lane];
        drop_watermark[lane] <= drop_setting[lane];
      end
    end
  end

endmodule
