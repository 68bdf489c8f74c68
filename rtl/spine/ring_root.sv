// Register ring root

module ring_root
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Host side
  input  logic        ring_request_valid,
  output logic        ring_request_ready,
  input  logic        ring_request_write,
  input  logic [2:0]  ring_request_port,
  input  logic [5:0]  ring_request_address,
  input  logic [15:0] ring_request_data,
  output logic        ring_response_valid,
  output logic        ring_response_error,
  output logic [15:0] ring_response_data,

  // Ring
  output logic        ring_out_valid,
  output logic [35:0] ring_out_data,
  input  logic        ring_in_valid,
  // Hops and reserved bits of a returning flit carry nothing for the root
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] ring_in_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int TIMER_WIDTH = $clog2(RING_TIMEOUT + 1);

  logic                   busy;
  logic [5:0]             pending_address;
  logic [TIMER_WIDTH-1:0] timer;
  logic                   accept;
  logic [2:0]             hops;
  logic [1:0]             in_kind;
  logic                   in_response;
  logic                   in_returned;
  logic                   timeout;
  logic                   finish;

  assign accept = ring_request_valid && ring_request_ready;

  // Map the port to its place on the ring: 0, 1, 2, 3, 7, 6, 5, 4
  assign hops = ring_request_port[2] ? (3'd7 - {1'b0, ring_request_port[1:0]}) : ring_request_port;

  // Classify what comes back
  assign in_kind = ring_in_data[35:34];
  assign in_response = busy && ring_in_valid && (in_kind == FLIT_RESPONSE) && (ring_in_data[30:25] == pending_address);
  assign in_returned = busy && ring_in_valid && (in_kind == FLIT_WRITE || in_kind == FLIT_READ);
  assign timeout = busy && (timer == TIMER_WIDTH'(RING_TIMEOUT - 1));
  assign finish = in_response || in_returned || timeout;

  // Send the request flit
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (accept) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {ring_request_write ? FLIT_WRITE : FLIT_READ, hops, ring_request_address, 1'b0, 8'd0, ring_request_data};
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

  // Track the one outstanding request
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      ring_request_ready <= 1'b0;
      pending_address <= '0;
      timer <= '0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        ring_request_ready <= 1'b0;
        pending_address <= ring_request_address;
      end else if (finish) begin
        busy <= 1'b0;
        ring_request_ready <= 1'b1;
      end else if (!busy) begin
        ring_request_ready <= 1'b1;
      end
      if (busy) begin
        timer <= timer + 1'b1;
      end else begin
        timer <= '0;
      end
    end
  end

  // Answer the host
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_response_valid <= 1'b0;
      ring_response_error <= 1'b0;
      ring_response_data <= '0;
    end else begin
      ring_response_valid <= finish;
      if (in_response) begin
        ring_response_error <= ring_in_data[24];
        ring_response_data <= ring_in_data[15:0];
      end else if (finish) begin
        ring_response_error <= 1'b1;
        ring_response_data <= '0;
      end
    end
  end

endmodule
