// Relay station flush testbench

module relay_station_flush_tb;

  localparam int WIDTH = 16;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             flush = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  // Beats carry sop in bit 0, eop in bit 1 and a serial number above
  relay_station #(.WIDTH(WIDTH), .CONTROL_WIDTH(2), .FLUSHABLE(1'b1)) dut (
    .clk(clk),
    .reset(reset),
    .flush(flush),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  always #5 clk = !clk;

  int errors = 0;
  int flush_left = 0;
  int beats_left = 0;
  int serial = 0;
  int received = 0;
  int finished_in_flush = 0;
  int dropped_flushes = 0;
  logic sink_open = 1'b0;
  logic cleared = 1'b0;
  logic [WIDTH-1:0] expected [$];

  task automatic error(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // Check each cycle against a model that empties on a flush with no TLP open at the sink.
  // The source finishes a TLP under way and starts none during a flush, and the sink takes
  // beats during a flush only to finish its open TLP, as the tile does. A flush outlasts any TLP,
  // as a link down outlasts the TLP that the switch core finishes.
  always @(posedge clk) begin
    logic pop;
    logic push;
    logic clear;
    logic open_next;
    logic flush_next;
    pop = out_valid && out_ready;
    push = in_valid && in_ready;
    clear = flush && !sink_open;
    if (!reset) begin
      if (cleared && (!in_ready || out_valid)) error($sformatf("ready %b, valid %b after a flush emptied the station", in_ready, out_valid));
      if (pop) begin
        received++;
        if (clear) error("beat taken while the flush empties the station");
        if (out_data[0] == sink_open) error($sformatf("beat %h breaks the framing at the sink", out_data));
        if (expected.size() == 0) error($sformatf("beat %h with nothing sent", out_data));
        else if (out_data != expected[0]) error($sformatf("beat %h, expected %h", out_data, expected[0]));
        if (expected.size() != 0) void'(expected.pop_front());
        if (flush && out_data[1]) finished_in_flush++;
      end
      if (clear) begin
        if (expected.size() != 0 || push) dropped_flushes++;
        expected.delete();
      end else if (push) begin
        expected.push_back(in_data);
      end
    end
    cleared <= !reset && clear;
    open_next = pop ? ((sink_open | out_data[0]) & !out_data[1]) : sink_open;
    sink_open <= open_next;

    // Next cycle's flush, sink and source
    flush_next = flush_left > 0;
    if (flush_left > 0) flush_left--;
    flush <= flush_next;
    out_ready <= flush_next ? open_next : ($urandom_range(99) < 60);
    if (!in_valid || in_ready) begin
      logic start;
      start = beats_left == 0 && !flush_next && !reset && $urandom_range(99) < 70;
      if (start) beats_left = $urandom_range(4, 1);
      if (beats_left > 0) begin
        in_valid <= 1'b1;
        in_data <= {14'(serial), beats_left == 1, start};
        serial++;
        beats_left--;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  initial begin
    $display("relay_station_flush_tb: reset");
    repeat (4) @(posedge clk);
    reset = 1'b0;

    $display("relay_station_flush_tb: framed traffic with flushes of 6 to 10 cycles");
    for (int round = 0; round < 400; round++) begin
      repeat ($urandom_range(12, 2)) @(posedge clk);
      @(negedge clk);
      flush_left = $urandom_range(10, 6);
      wait (flush_left == 0);
    end
    repeat (40) @(posedge clk);

    $display("relay_station_flush_tb: %0d beats received, %0d TLPs finished during a flush, %0d flushes dropped beats",
             received, finished_in_flush, dropped_flushes);
    if (finished_in_flush < 20 || dropped_flushes < 20) error("the flushes missed a TLP open at the sink or beats to drop");
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
