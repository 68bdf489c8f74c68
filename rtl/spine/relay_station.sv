// Two-entry relay station

module relay_station #(
  parameter int WIDTH = 8,
  parameter int CONTROL_WIDTH = 1,
  parameter bit FLUSHABLE = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  // A station built without FLUSHABLE leaves flush unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             flush,
  /* verilator lint_on UNUSEDSIGNAL */

  // Upstream
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Downstream
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;
  logic             clear;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Empty the station on a flush once no TLP is open downstream, and drop
  // every beat taken meanwhile with ready high, so that a cut TLP can finish.
  // The rest of a TLP already open downstream still passes, since the sink
  // takes a TLP to its end. Frame markers: sop in bit 0, eop in bit 1.
  if (FLUSHABLE) begin : g_flush
    logic out_open;

    always_ff @(posedge clk) begin
      if (reset) begin
        out_open <= 1'b0;
      end else if (pop) begin
        out_open <= (out_open | out_data[0]) & !out_data[1];
      end
    end

    assign clear = flush && !out_open;
  end else begin : g_no_flush
    assign clear = 1'b0;
  end

  // Track occupancy
  // in_valid and out_ready arrive late from far ends of the spine, so they
  // steer only these few flops. in_ready and out_valid are flops of their own.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= !reset;
      out_valid <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      in_ready <= (count_next != 2'd2);
      out_valid <= (count_next != 2'd0);
    end
  end

  // Write the free entry in every cycle with room, whether or not a beat comes
  // The load enables then come from flops only. The entry counts as filled
  // only when the beat is pushed.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic load;

    assign load = in_ready && (write_pointer == 1'(index));

    always_ff @(posedge clk) begin
      if (reset) begin
        entry[index][CONTROL_WIDTH-1:0] <= '0;
      end else if (load) begin
        entry[index][CONTROL_WIDTH-1:0] <= in_data[CONTROL_WIDTH-1:0];
      end
    end

    // Keep the payload bits free of reset logic to keep the stations small
    always_ff @(posedge clk) begin
      if (load) begin
        entry[index][WIDTH-1:CONTROL_WIDTH] <= in_data[WIDTH-1:CONTROL_WIDTH];
      end
    end
  end

  // Select the oldest entry
  assign out_data = read_pointer ? entry[1] : entry[0];

endmodule
