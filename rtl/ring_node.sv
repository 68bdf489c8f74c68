// Register ring node

module ring_node
  import link_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_enable,

  // Ring
  input  logic        ring_in_valid,
  input  logic [35:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [35:0] ring_out_data,

  // Register access in the core clock
  output logic        access_valid,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [15:0] access_data,
  input  logic        response_valid,
  input  logic [15:0] response_data,
  input  logic        response_error
);

  // Incoming flit fields
  logic [1:0]  in_kind;
  logic [2:0]  in_hops;
  logic        in_request;
  logic        in_for_node;

  assign in_kind = ring_in_data[35:34];
  assign in_hops = ring_in_data[33:31];
  assign in_request = ring_in_valid && (in_kind == FLIT_WRITE || in_kind == FLIT_READ);
  assign in_for_node = in_request && (in_hops == 3'd0);

  // Ring side state
  logic        request_toggle;
  logic        acknowledge_sync;
  logic        core_in_reset;
  logic        waiting;
  logic        response_pending;
  logic        consume;
  logic        complete;
  logic        abandon;

  // Core side state
  logic        request_sync;
  logic        acknowledge_toggle;
  logic        access_pending;
  logic        core_reset_clocked;
  logic        reset_answer;

  // Held fields of the access in flight
  logic        held_write;
  logic [5:0]  held_address;
  logic [15:0] held_data;
  logic [15:0] core_response_data;
  logic        core_response_error;
  logic [15:0] ring_response_data;
  logic        ring_response_error;

  // Cross between the two clocks
  sync_cell #(.WIDTH(1)) u_request_sync (
    .clk(core_clk),
    .data_in(request_toggle),
    .data_out(request_sync)
  );

  sync_cell #(.WIDTH(1)) u_acknowledge_sync (
    .clk(ring_clk),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_sync)
  );

  sync_cell #(.WIDTH(1)) u_core_reset_sync (
    .clk(ring_clk),
    .data_in(core_reset),
    .data_out(core_in_reset)
  );

  // Accept a request only when idle and the core side is out of reset
  // The toggle comparison also covers an access that a ring reset abandoned
  // while the core side was still running it. The ring reset must assert at a
  // ring clock edge, because the toggle and the held fields' clock gate must
  // both take a consume or both miss it.
  assign consume = in_for_node && !ring_reset && !core_in_reset && !waiting && !response_pending
                   && (acknowledge_sync == request_toggle);

  // An abandon gives the answer that the core side gives in its reset, so the
  // order in which the core reset and the toggle arrive does not matter.
  assign complete = waiting && !core_in_reset && (acknowledge_sync == request_toggle);
  assign abandon = waiting && core_in_reset;

  // Run the ring side handshake
  // The toggle is not cleared by the ring reset, because a toggle that falls
  // back while the core side already answered would start a second access.
  // It returns to 0 during a core reset, and the core side's toggle follows it.
  always_ff @(posedge ring_clk) begin
    if (core_in_reset) begin
      request_toggle <= 1'b0;
    end else if (consume) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      waiting <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (consume) begin
        waiting <= 1'b1;
      end else if (complete || abandon) begin
        waiting <= 1'b0;
      end
      if (complete || abandon) begin
        response_pending <= 1'b1;
      end else if (!ring_in_valid) begin
        response_pending <= 1'b0;
      end
    end
  end

  // Capture the request fields
  logic request_clock;

  clock_gate u_request_clock_gate (
    .clk(ring_clk),
    .enable(consume),
    .scan_enable(scan_enable),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    held_write <= (in_kind == FLIT_WRITE);
    held_address <= ring_in_data[30:25];
    held_data <= ring_in_data[15:0];
  end

  // Capture the response fields
  logic response_clock;

  clock_gate u_response_clock_gate (
    .clk(ring_clk),
    .enable(complete || abandon),
    .scan_enable(scan_enable),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (abandon) begin
      ring_response_data <= held_data;
      ring_response_error <= 1'b1;
    end else begin
      ring_response_data <= core_response_data;
      ring_response_error <= core_response_error;
    end
  end

  // Forward, consume or answer
  // A request for this node that cannot be taken (core side in reset or an
  // access still open) leaves with hops 7 like any other request. No node
  // further down can count it to 0, so it returns to the root unconsumed.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (consume) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (in_request) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {ring_in_data[35:34], in_hops - 3'd1, ring_in_data[30:0]};
    end else if (ring_in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else if (response_pending) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {FLIT_RESPONSE, 3'd0, held_address, ring_response_error, 8'd0, ring_response_data};
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

  // Perform the access in the core clock
  // The held fields stay stable from the toggle until the acknowledge returns.
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_data = held_data;

  // Take the core reset at a core clock edge for the answer registers
  sync_cell #(.WIDTH(1)) u_core_reset_clocked (
    .clk(core_clk),
    .data_in(core_reset),
    .data_out(core_reset_clocked)
  );

  // A core reset answers the request in flight with an error and the request's
  // own data, through the acknowledge toggle like any answer. The ring side
  // then never sees the toggle move without the answer that goes with it.
  assign reset_answer = core_reset_clocked && (request_sync != acknowledge_toggle);

  always_ff @(posedge core_clk) begin
    if (core_reset || core_reset_clocked) begin
      access_pending <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= (request_sync != acknowledge_toggle) && !access_pending && !access_valid;
      if (access_valid) begin
        access_pending <= 1'b1;
      end else if (response_valid) begin
        access_pending <= 1'b0;
      end
    end
  end

  // The toggle follows the request toggle through the reset, so both sides are
  // equal at its release
  always_ff @(posedge core_clk) begin
    if (core_reset_clocked || (!core_reset && access_pending && response_valid)) begin
      acknowledge_toggle <= request_sync;
    end
  end

  // Hold the answer for the ring side
  logic core_response_clock;

  clock_gate u_core_response_clock_gate (
    .clk(core_clk),
    .enable(response_valid || reset_answer),
    .scan_enable(scan_enable),
    .gated_clk(core_response_clock)
  );

  always_ff @(posedge core_response_clock) begin
    if (reset_answer) begin
      core_response_data <= held_data;
      core_response_error <= 1'b1;
    end else begin
      core_response_data <= response_data;
      core_response_error <= response_error;
    end
  end

endmodule
