// Relay station testbench

module relay_station_tb;

  localparam int WIDTH = 24;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  int errors = 0;
  int sent = 0;
  int received = 0;
  int cycles = 0;
  int ready_low_percent = 0;
  int valid_low_percent = 0;
  logic [WIDTH-1:0] expected [$];

  relay_station #(.WIDTH(WIDTH), .CONTROL_WIDTH(4)) dut (
    .clk(clk),
    .reset(reset),
    .flush(1'b0),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  always #5 clk = !clk;

  // Check every beat that leaves against the order sent
  always @(posedge clk) begin
    if (!reset && out_valid && out_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR: beat %h with nothing sent", out_data);
        errors++;
      end else begin
        if (out_data != expected[0]) begin
          $display("ERROR: beat %0d is %h, expected %h", received, out_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      received++;
    end
    if (!reset && in_valid && in_ready) begin
      expected.push_back(in_data);
      sent++;
    end
  end

  // Drive random source and sink traffic
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!in_valid || in_ready) begin
      in_valid <= ($urandom_range(99) >= valid_low_percent);
      in_data <= WIDTH'($urandom);
    end
    out_ready <= ($urandom_range(99) >= ready_low_percent);
  end

  task automatic run_phase(input int valid_low, input int ready_low, input int length);
    valid_low_percent = valid_low;
    ready_low_percent = ready_low;
    repeat (length) @(posedge clk);
  endtask

  int start_received;

  initial begin
    $display("relay_station_tb: reset");
    repeat (4) @(posedge clk);
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      $display("ERROR: ready or valid high in reset");
      errors++;
    end
    reset = 1'b0;

    $display("relay_station_tb: full throughput");
    run_phase(0, 0, 20);
    start_received = received;
    run_phase(0, 0, 1000);
    if (received - start_received < 999) begin
      $display("ERROR: %0d beats in 1000 cycles", received - start_received);
      errors++;
    end

    $display("relay_station_tb: random stalls");
    run_phase(30, 30, 5000);
    run_phase(0, 70, 5000);
    run_phase(70, 0, 5000);

    $display("relay_station_tb: drain");
    valid_low_percent = 100;
    ready_low_percent = 0;
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d beats left inside", expected.size());
      errors++;
    end

    $display("relay_station_tb: %0d beats sent, %0d received", sent, received);
    if (errors == 0 && sent > 5000) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
