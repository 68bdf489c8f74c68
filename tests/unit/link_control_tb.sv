// Link control testbench

module link_control_tb;

  logic       clk = 1'b0;
  logic       reset = 1'b1;
  logic [3:0] link_state = 4'd0;
  logic       credit_rx_empty = 1'b0;
  logic       rx_beats_held = 1'b0;
  logic       fc_valid = 1'b0;
  logic [1:0] fc_kind = '0;
  logic [1:0] fc_class = '0;
  logic       retrain_request = 1'b0;
  logic       framing_error = 1'b0;
  logic       force_retrain = 1'b0;
  logic       buffer_retrain = 1'b0;
  logic       dl_active;
  logic       dl_reset;
  logic       link_l0;
  logic [1:0] dl_state;
  logic [3:0] link_state_q;
  logic       initfc_request;
  logic       initfc_phase;
  logic       link_dl_up;
  logic       link_retrain;

  int errors = 0;
  int retrain_pulses = 0;
  logic retrain_last = 1'b0;

  link_control dut (
    .clk(clk),
    .reset(reset),
    .link_state(link_state),
    .credit_rx_empty(credit_rx_empty),
    .rx_beats_held(rx_beats_held),
    .dllp_fc_valid(fc_valid),
    .dllp_fc_kind(fc_kind),
    .dllp_fc_class(fc_class),
    .link_retrain_request(retrain_request),
    .rx_framing_error(framing_error),
    .force_retrain(force_retrain),
    .buffer_retrain(buffer_retrain),
    .dl_active(dl_active),
    .dl_reset(dl_reset),
    .link_l0(link_l0),
    .dl_state(dl_state),
    .link_state_q(link_state_q),
    .initfc_request(initfc_request),
    .initfc_phase(initfc_phase),
    .link_dl_up(link_dl_up),
    .link_retrain(link_retrain)
  );

  always #5 clk = !clk;

  // Count retrain pulses and reject any longer than one cycle
  always @(posedge clk) begin
    if (link_retrain) retrain_pulses++;
    if (link_retrain && retrain_last) begin
      $display("ERROR: link_retrain high for two cycles");
      errors++;
    end
    retrain_last <= link_retrain;
  end

  task automatic check(input string label, input logic condition);
    if (!condition) begin
      $display("ERROR: %s (state %0d dl_active %b dl_reset %b initfc %b/%b)", label, dl_state, dl_active, dl_reset, initfc_request, initfc_phase);
      errors++;
    end else begin
      $display("  %s: ok", label);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic receive_fc(input logic [1:0] kind, input logic [1:0] class_index);
    fc_valid = 1'b1;
    fc_kind = kind;
    fc_class = class_index;
    @(negedge clk);
    fc_valid = 1'b0;
  endtask

  task automatic pulse_cause(input int cause);
    if (cause == 0) retrain_request = 1'b1;
    if (cause == 1) framing_error = 1'b1;
    if (cause == 2) force_retrain = 1'b1;
    if (cause == 3) buffer_retrain = 1'b1;
    @(negedge clk);
    retrain_request = 1'b0;
    framing_error = 1'b0;
    force_retrain = 1'b0;
    buffer_retrain = 1'b0;
  endtask

  // Bring the link from DL_Inactive to DL_Active
  task automatic initialize();
    receive_fc(2'd1, 2'd0);
    receive_fc(2'd2, 2'd1);
    check("FC_INIT1 until every class is seen", dl_state == 2'd1 && initfc_request && !initfc_phase);
    receive_fc(2'd1, 2'd2);
    wait_cycles(1);
    check("FC_INIT2 after all three classes", dl_state == 2'd2 && initfc_request && initfc_phase && !dl_active);
    receive_fc(2'd1, 2'd0);
    wait_cycles(1);
    check("InitFC1 does not finish FC_INIT2", dl_state == 2'd2);
    receive_fc(2'd3, 2'd1);
    wait_cycles(1);
    check("DL_Active after UpdateFC", dl_state == 2'd3 && dl_active && link_dl_up && !dl_reset && !initfc_request);
  endtask

  initial begin
    $display("link_control_tb: reset");
    wait_cycles(3);
    reset = 1'b0;
    wait_cycles(2);
    check("DL_Inactive after reset", dl_state == 2'd0 && dl_reset && !dl_active && !link_dl_up && !initfc_request);

    $display("link_control_tb: wait for the empty report");
    link_state = 4'd3;
    wait_cycles(10);
    check("link up without credit_rx_empty stays inactive", dl_state == 2'd0 && link_l0);
    credit_rx_empty = 1'b1;
    wait_cycles(4);
    check("DL_Init after credit_rx_empty", dl_state == 2'd1 && !dl_reset);

    $display("link_control_tb: InitFC exchange");
    initialize();

    $display("link_control_tb: recovery keeps DL_Active");
    link_state = 4'd4;
    wait_cycles(3);
    check("recovery", dl_active && !link_l0 && link_state_q == 4'd4);
    link_state = 4'd3;

    $display("link_control_tb: link down");
    credit_rx_empty = 1'b0;
    link_state = 4'd0;
    wait_cycles(3);
    check("DL_Inactive and dl_reset on link down", dl_state == 2'd0 && dl_reset && !link_dl_up);
    link_state = 4'd3;
    wait_cycles(10);
    check("no DL_Init before a new empty report", dl_state == 2'd0);
    link_state = 4'd2;
    credit_rx_empty = 1'b1;
    wait_cycles(1);
    credit_rx_empty = 1'b0;
    wait_cycles(3);
    link_state = 4'd3;
    wait_cycles(4);
    check("empty report while down is remembered", dl_state == 2'd1);

    $display("link_control_tb: InitFC2 counts in FC_INIT1");
    receive_fc(2'd2, 2'd0);
    receive_fc(2'd2, 2'd1);
    receive_fc(2'd2, 2'd2);
    wait_cycles(1);
    check("FC_INIT2 from InitFC2", dl_state == 2'd2);
    receive_fc(2'd2, 2'd0);
    wait_cycles(1);
    check("DL_Active from InitFC2", dl_state == 2'd3);

    $display("link_control_tb: retrain causes");
    retrain_pulses = 0;
    for (int cause = 0; cause < 4; cause++) begin
      pulse_cause(cause);
      wait_cycles(3);
    end
    check("one pulse for each cause", retrain_pulses == 4);
    retrain_pulses = 0;
    retrain_request = 1'b1;
    framing_error = 1'b1;
    wait_cycles(1);
    retrain_request = 1'b0;
    wait_cycles(1);
    framing_error = 1'b0;
    wait_cycles(3);
    check("causes in adjacent cycles give one pulse", retrain_pulses == 1);
    retrain_pulses = 0;
    buffer_retrain = 1'b1;
    wait_cycles(1);
    buffer_retrain = 1'b0;
    force_retrain = 1'b1;
    wait_cycles(1);
    force_retrain = 1'b0;
    wait_cycles(3);
    check("buffer request and force retrain in adjacent cycles give one pulse", retrain_pulses == 1);

    $display("link_control_tb: buffer retrain request");
    buffer_retrain = 1'b1;
    check("no pulse in the cycle of the request", !link_retrain);
    @(negedge clk);
    buffer_retrain = 1'b0;
    check("pulse in the cycle after the request", link_retrain);
    @(negedge clk);
    check("pulse of one cycle", !link_retrain);
    wait_cycles(3);

    // The request counts only in L0, which link_l0 shows 3 cycles after link_state
    for (int state = 0; state < 6; state++) begin
      if (state == 3) continue;
      link_state = 4'(state);
      wait_cycles(3);
      retrain_pulses = 0;
      pulse_cause(3);
      wait_cycles(3);
      check($sformatf("no pulse for a buffer request in link state %0d", state), retrain_pulses == 0 && !link_l0);
      retrain_pulses = 0;
      pulse_cause(2);
      wait_cycles(3);
      check($sformatf("force retrain still pulses in link state %0d", state), retrain_pulses == 1);
    end
    link_state = 4'd3;
    wait_cycles(3);
    retrain_pulses = 0;
    pulse_cause(3);
    wait_cycles(3);
    check("buffer request pulses again back in L0", retrain_pulses == 1 && link_l0);

    $display("link_control_tb: receive beats hold the empty report back");
    credit_rx_empty = 1'b0;
    link_state = 4'd0;
    wait_cycles(4);
    link_state = 4'd3;
    credit_rx_empty = 1'b1;
    for (int beat = 0; beat < 10; beat++) begin
      rx_beats_held = 1'b1;
      wait_cycles(1);
      rx_beats_held = 1'b0;
      wait_cycles(1);
    end
    check("no DL_Init while the receive bus offers beats", dl_state == 2'd0);
    wait_cycles(7);
    check("no DL_Init before 7 quiet cycles", dl_state == 2'd0);
    wait_cycles(2);
    check("DL_Init after 7 quiet cycles", dl_state == 2'd1);

    // Beats kept through a receive reset, with the bus valid low all along
    $display("link_control_tb: beats kept through a receive reset hold the empty report back");
    credit_rx_empty = 1'b0;
    link_state = 4'd0;
    rx_beats_held = 1'b1;
    wait_cycles(4);
    link_state = 4'd3;
    credit_rx_empty = 1'b1;
    wait_cycles(60);
    check("no DL_Init while beats are kept", dl_state == 2'd0);
    rx_beats_held = 1'b0;
    wait_cycles(7);
    check("no DL_Init before 7 cycles without a kept beat", dl_state == 2'd0);
    wait_cycles(2);
    check("DL_Init after 7 cycles without a kept beat", dl_state == 2'd1);

    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
