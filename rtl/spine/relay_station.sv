// Two-entry relay station

module relay_station #(
  parameter int WIDTH = 8,
  parameter int CONTROL_WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,

  // Upstream
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Downstream
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;

  assign accept = in_valid && in_ready;
  assign advance = out_ready || !out_valid;

  // Track occupancy
  // in_ready is a flop of its own that equals !skid_valid outside reset, so
  // no combinational path runs from out_ready to the upstream side.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (accept) begin
      skid_valid <= 1'b1;
      in_ready <= 1'b0;
    end
  end

  // Move the control bits, cleared in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      out_data[CONTROL_WIDTH-1:0] <= '0;
    end else if (advance) begin
      out_data[CONTROL_WIDTH-1:0] <= skid_valid ? skid_data[CONTROL_WIDTH-1:0] : in_data[CONTROL_WIDTH-1:0];
    end
  end

  // Move the payload bits, which have no reset to keep the stations small
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data[WIDTH-1:CONTROL_WIDTH] <= skid_valid ? skid_data[WIDTH-1:CONTROL_WIDTH] : in_data[WIDTH-1:CONTROL_WIDTH];
    end
  end

  // Park a beat while the downstream side stalls
  always_ff @(posedge clk) begin
    if (!advance && accept) begin
      skid_data <= in_data;
    end
  end

endmodule
