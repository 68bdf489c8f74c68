// ACK and NAK scheduler testbench

module ack_nak_scheduler_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        dl_reset = 1'b0;
  logic        result_valid = 1'b0;
  logic        result_good = 1'b0;
  logic        result_duplicate = 1'b0;
  logic        result_bad = 1'b0;
  logic [11:0] next_rcv_seq = '0;
  logic [15:0] ack_latency_limit = 16'd256;
  logic        ack_request;
  logic        nak_request;
  logic [11:0] acknak_seq;
  logic        acknak_taken = 1'b0;
  logic        ack_overdue;
  logic        skp_defer_request;
  logic        nak_scheduled;

  int errors = 0;

  ack_nak_scheduler dut (
    .clk(clk),
    .reset(reset),
    .dl_reset(dl_reset),
    .rx_tlp_result_valid(result_valid),
    .rx_tlp_result_good(result_good),
    .rx_tlp_result_duplicate(result_duplicate),
    .rx_tlp_result_bad(result_bad),
    .next_rcv_seq(next_rcv_seq),
    .ack_latency_limit(ack_latency_limit),
    .ack_request(ack_request),
    .nak_request(nak_request),
    .acknak_seq(acknak_seq),
    .acknak_taken(acknak_taken),
    .ack_overdue(ack_overdue),
    .skp_defer_request(skp_defer_request)
  );

  assign nak_scheduled = dut.nak_scheduled;

  always #5 clk = !clk;

  // Present one result for one cycle
  // A good TLP carries NEXT_RCV_SEQ, which advances in the cycle of its result.
  task automatic result(input string kind, input logic [11:0] seq);
    result_valid = 1'b1;
    result_good = (kind == "good");
    result_duplicate = (kind == "duplicate");
    result_bad = (kind == "bad");
    if (kind == "good") next_rcv_seq = seq + 12'd1;
    @(negedge clk);
    result_valid = 1'b0;
    result_good = 1'b0;
    result_duplicate = 1'b0;
    result_bad = 1'b0;
  endtask

  task automatic take();
    acknak_taken = 1'b1;
    @(negedge clk);
    acknak_taken = 1'b0;
  endtask

  // Compare the outputs between clock edges
  task automatic expect_state(input string label, input logic ack, input logic nak, input logic [11:0] seq);
    if (ack_request !== ack || nak_request !== nak || ((ack || nak) && acknak_seq !== seq) || skp_defer_request !== (ack || nak)) begin
      $display("ERROR: %s: ack %b nak %b seq %0d defer %b, expected ack %b nak %b seq %0d", label, ack_request, nak_request, acknak_seq, skp_defer_request, ack, nak, seq);
      errors++;
    end else begin
      $display("  %s: ok", label);
    end
  endtask

  initial begin
    $display("ack_nak_scheduler_tb: reset");
    repeat (3) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    expect_state("idle after reset", 0, 0, 0);

    $display("ack_nak_scheduler_tb: ACK one cycle after a good result");
    result("good", 12'd0);
    expect_state("ack for seq 0", 1, 0, 12'd0);
    result("good", 12'd1);
    expect_state("seq refreshed while pending", 1, 0, 12'd1);
    take();
    expect_state("cleared when taken", 0, 0, 12'd1);

    $display("ack_nak_scheduler_tb: duplicate");
    result("duplicate", 12'd4000);
    expect_state("duplicate acks NEXT_RCV_SEQ-1", 1, 0, 12'd1);
    take();

    $display("ack_nak_scheduler_tb: NAK and NAK_SCHEDULED");
    result("good", 12'd2);
    expect_state("ack for seq 2", 1, 0, 12'd2);
    result("bad", 12'd7);
    expect_state("NAK replaces the ACK", 0, 1, 12'd2);
    if (nak_scheduled !== 1'b1) begin
      $display("ERROR: NAK_SCHEDULED not set");
      errors++;
    end
    take();
    expect_state("NAK taken", 0, 0, 12'd2);
    result("bad", 12'd3);
    expect_state("no second NAK while scheduled", 0, 0, 12'd2);
    result("duplicate", 12'd1);
    expect_state("duplicate while scheduled gets an ACK", 1, 0, 12'd2);
    take();
    result("good", 12'd3);
    expect_state("good clears NAK_SCHEDULED", 1, 0, 12'd3);
    if (nak_scheduled !== 1'b0) begin
      $display("ERROR: NAK_SCHEDULED not cleared");
      errors++;
    end
    take();
    result("bad", 12'd9);
    expect_state("new NAK after a good TLP", 0, 1, 12'd3);
    take();

    $display("ack_nak_scheduler_tb: good TLP before the NAK is sent");
    result("good", 12'd4);
    take();
    result("bad", 12'd11);
    expect_state("NAK owed", 0, 1, 12'd4);
    result("good", 12'd5);
    expect_state("NAK withdrawn, ACK owed", 1, 0, 12'd5);
    take();

    $display("ack_nak_scheduler_tb: take in the cycle of a new result");
    result("good", 12'd6);
    fork
      result("good", 12'd7);
      take();
    join
    expect_state("request kept with the new seq", 1, 0, 12'd7);
    take();

    $display("ack_nak_scheduler_tb: latency timer");
    ack_latency_limit = 16'd10;
    result("good", 12'd8);
    repeat (8) @(negedge clk);
    if (ack_overdue !== 1'b0) begin
      $display("ERROR: overdue early");
      errors++;
    end
    repeat (4) @(negedge clk);
    if (ack_overdue !== 1'b1) begin
      $display("ERROR: not overdue after the limit");
      errors++;
    end else begin
      $display("  overdue after the limit: ok");
    end
    take();
    if (ack_overdue !== 1'b0) begin
      $display("ERROR: overdue after take");
      errors++;
    end

    $display("ack_nak_scheduler_tb: link down");
    result("good", 12'd9);
    dl_reset = 1'b1;
    next_rcv_seq = 12'd0;
    @(negedge clk);
    dl_reset = 1'b0;
    expect_state("cleared by link down", 0, 0, 12'd0);
    result("duplicate", 12'd0);
    expect_state("NEXT_RCV_SEQ back to 0", 1, 0, 12'd4095);

    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
