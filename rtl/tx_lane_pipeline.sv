// Transmit wire pipeline register

module tx_lane_pipeline
  import link_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Framer output
  input  logic                   txw_active,
  input  logic                   txw_valid,
  input  logic                   txw_block_start,
  input  logic                   txw_os,
  input  logic                   txw_eieos,
  input  logic [LANES-1:0][31:0] txw_data,

  // Toward the lane zone
  output logic                   pipe_active,
  output logic                   pipe_valid,
  output logic                   pipe_block_start,
  output logic                   pipe_os,
  output logic                   pipe_eieos,
  output logic [LANES-1:0][31:0] pipe_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_active <= 1'b0;
      pipe_valid <= 1'b0;
    end else begin
      pipe_active <= txw_active;
      pipe_valid <= txw_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe_block_start <= txw_block_start;
    pipe_os <= txw_os;
    pipe_eieos <= txw_eieos;
    pipe_data <= txw_data;
  end

endmodule
