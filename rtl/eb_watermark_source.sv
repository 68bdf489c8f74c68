// Elastic buffer watermarks

module eb_watermark_source
  import link_pkg::*;
(
  output logic [LANES-1:0][4:0] add_watermark,
  output logic [LANES-1:0][4:0] drop_watermark
);

  // Drive every lane from the package values
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      add_watermark[lane] = EB_ADD_WATERMARK;
      drop_watermark[lane] = EB_DROP_WATERMARK;
    end
  end

endmodule
