// RX_BAD_DLLP counting testbench

module bad_dllp_count_tb;
  import link_pkg::*;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic [1:0]       dllp_valid = '0;
  logic [1:0][47:0] dllp = '0;
  logic [1:0]       dllp_bad;
  logic             access_valid = 1'b0;
  logic             access_write = 1'b0;
  logic [5:0]       access_address = '0;
  logic             response_valid;
  logic [15:0]      response_data;
  logic             response_error;

  int errors = 0;
  int expected = 0;

  // The receiver and the register map, wired as in the tile
  /* verilator lint_off PINCONNECTEMPTY */
  dllp_receiver u_receiver (
    .clk(clk),
    .reset(reset),
    .rxf_dllp_valid(dllp_valid),
    .rxf_dllp(dllp),
    .dllp_ack_valid(),
    .dllp_nak_valid(),
    .dllp_ack_seq(),
    .dllp_fc_valid(),
    .dllp_fc_kind(),
    .dllp_fc_class(),
    .dllp_fc_header(),
    .dllp_fc_data(),
    .dllp_bad(dllp_bad)
  );

  tile_registers u_registers (
    .clk(clk),
    .reset(reset),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(16'h0000),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_error(response_error),
    .dl_up(1'b1),
    .dl_state(2'd3),
    .link_state(4'd3),
    .replay_num(2'd0),
    .rx_bad_tlp(1'b0),
    .rx_bad_dllp(dllp_bad),
    .replay_started(1'b0),
    .rx_overflow(1'b0),
    .rx_framing_error(1'b0),
    .overflow_record(4'd0),
    .underflow_record(4'd0),
    .force_retrain(),
    .replay_timer_limit(),
    .ack_latency_limit(),
    .eb_add_watermark(),
    .eb_drop_watermark()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always #5 clk = !clk;

  // A bad DLLP has a nonzero CRC field or an unknown type; a good one is an ACK
  function automatic logic [47:0] bad_dllp(input int index);
    return (index % 2 == 0) ? {16'h1234, 24'h000000, DLLP_ACK} : {16'h0000, 24'h000000, 8'h31};
  endfunction

  task automatic beat(input logic [1:0] valid, input logic [47:0] slot0, input logic [47:0] slot1);
    dllp_valid = valid;
    dllp[0] = slot0;
    dllp[1] = slot1;
    @(negedge clk);
    dllp_valid = '0;
  endtask

  task automatic access(input logic write, output logic [15:0] data);
    access_valid = 1'b1;
    access_write = write;
    access_address = REG_RX_BAD_DLLP;
    @(negedge clk);
    access_valid = 1'b0;
    access_write = 1'b0;
    data = response_data;
  endtask

  // Read once every count has settled, also one that trickles in a cycle at a time
  task automatic check_count(input string label);
    logic [15:0] value;
    repeat (20) @(negedge clk);
    access(1'b0, value);
    if (int'(value) != expected) begin
      $display("ERROR: %s: RX_BAD_DLLP %0d, expected %0d", label, value, expected);
      errors++;
    end
  endtask

  // Send a run of bad DLLPs back to back, two a beat
  task automatic bad_run(input int count, input bit good_between);
    for (int index = 0; index < count; index += 2) begin
      if (index + 1 < count) beat(2'b11, bad_dllp(index), bad_dllp(index + 1));
      else beat(good_between ? 2'b11 : 2'b01, bad_dllp(index), 48'h0);
      if (good_between && index == 4) beat(2'b01, 48'h0, 48'h0);
    end
    expected += count;
  endtask

  initial begin
    logic [15:0] value;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    $display("bad_dllp_count_tb: runs of 1 to 16 bad DLLPs, two a beat");
    for (int count = 1; count <= 16; count++) begin
      bad_run(count, 1'b0);
      check_count($sformatf("after a run of %0d", count));
    end
    bad_run(13, 1'b1);
    check_count("after a run of 13 with a good DLLP inside");

    $display("bad_dllp_count_tb: two bad DLLPs in the cycle of a clearing write");
    beat(2'b11, bad_dllp(0), bad_dllp(1));
    access(1'b1, value);
    expected = 2;
    check_count("clear with two events");

    $display("bad_dllp_count_tb: saturation");
    access(1'b1, value);
    expected = 0;
    for (int index = 0; index < 32767; index++) beat(2'b11, bad_dllp(0), bad_dllp(1));
    expected = 16'hFFFE;
    check_count("at FFFEh");
    beat(2'b11, bad_dllp(0), bad_dllp(1));
    expected = 16'hFFFF;
    check_count("FFFEh and two");
    beat(2'b01, bad_dllp(1), 48'h0);
    check_count("FFFFh and one");

    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
