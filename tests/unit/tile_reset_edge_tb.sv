// Tile reset edge testbench

module tile_reset_edge_tb;

  import link_pkg::*;
  import link_crc_pkg::*;

  localparam realtime SPREAD = 0.45;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 core_clk = !core_clk;
  always #2 ring_clk = !ring_clk;
  initial begin
    #0.23;
    forever #0.5 lane_clk = !lane_clk;
  end

  logic         rx_tlp_valid;
  logic [127:0] rx_tlp_data;
  logic         rx_tlp_sop;
  logic         rx_tlp_eop;
  logic [1:0]   rx_tlp_sop_dword;
  logic [1:0]   rx_tlp_eop_dword;
  logic         rx_tlp_error;
  logic         tx_tlp_ready;
  logic         credit_tx_limit_valid;
  logic [1:0]   credit_tx_limit_class;
  logic [7:0]   credit_tx_limit_header;
  logic [11:0]  credit_tx_limit_data;
  logic         credit_tx_limit_infinite_header;
  logic         credit_tx_limit_infinite_data;
  logic [3:0]   link_state = LINK_DETECT;
  logic         link_dl_up;
  logic         link_retrain;
  logic         ring_in_valid = 1'b0;
  logic [35:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [35:0]  ring_out_data;
  logic [31:0]  lane_tx_data [4];
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  link_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_rx_clk(lane_clk),
    .lane1_rx_clk(lane_clk),
    .lane2_rx_clk(lane_clk),
    .lane3_rx_clk(lane_clk),
    .lane0_rx_data(32'h0),
    .lane1_rx_data(32'h0),
    .lane2_rx_data(32'h0),
    .lane3_rx_data(32'h0),
    .lane0_tx_data(lane_tx_data[0]),
    .lane1_tx_data(lane_tx_data[1]),
    .lane2_tx_data(lane_tx_data[2]),
    .lane3_tx_data(lane_tx_data[3]),
    .rx_rst_n(rx_rst_n),
    .rx_tlp_valid(rx_tlp_valid),
    .rx_tlp_ready(1'b1),
    .rx_tlp_data(rx_tlp_data),
    .rx_tlp_sop(rx_tlp_sop),
    .rx_tlp_eop(rx_tlp_eop),
    .rx_tlp_sop_dword(rx_tlp_sop_dword),
    .rx_tlp_eop_dword(rx_tlp_eop_dword),
    .rx_tlp_error(rx_tlp_error),
    .tx_tlp_valid(1'b0),
    .tx_tlp_ready(tx_tlp_ready),
    .tx_tlp_data(128'h0),
    .tx_tlp_sop(1'b0),
    .tx_tlp_eop(1'b0),
    .tx_tlp_sop_dword(2'd0),
    .tx_tlp_eop_dword(2'd0),
    .credit_release_valid(1'b0),
    .credit_release_class(2'd0),
    .credit_release_header(4'd0),
    .credit_release_data(8'd0),
    .credit_rx_empty(1'b1),
    .credit_tx_limit_valid(credit_tx_limit_valid),
    .credit_tx_limit_class(credit_tx_limit_class),
    .credit_tx_limit_header(credit_tx_limit_header),
    .credit_tx_limit_data(credit_tx_limit_data),
    .credit_tx_limit_infinite_header(credit_tx_limit_infinite_header),
    .credit_tx_limit_infinite_data(credit_tx_limit_infinite_data),
    .link_state(link_state),
    .link_dl_up(link_dl_up),
    .link_retrain(link_retrain),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_enable(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL: %s", message);
  endfunction

  // A reset that asserts between clock edges reaches its loads over paths of
  // different length, so one load can take it an edge after another, which
  // zero-delay simulation never shows. The bench makes that split: when a
  // reset input of the ring node or the LCRC check rises less than 450 ps (the
  // spread that the constraints allow) before a clock edge, and not on an
  // edge, one register that reads it takes that edge as if the reset had not
  // arrived. A reset that asserts at a clock edge reaches every load before
  // the next edge, and the bench then changes nothing.

  // Late view of the ring reset at the ring node: the request toggle misses it
  realtime ring_reset_rise = -1.0;
  int      ring_splits = 0;
  logic    consume_late;
  logic    toggle_late;

  always @(posedge dut.u_ring_node.ring_reset) ring_reset_rise = $realtime;

  always @(posedge ring_clk) begin
    if (ring_reset_rise >= 0.0 && $realtime > ring_reset_rise && $realtime - ring_reset_rise < SPREAD) begin
      consume_late = dut.u_ring_node.in_for_node && !dut.u_ring_node.core_in_reset && !dut.u_ring_node.waiting
                     && !dut.u_ring_node.response_pending
                     && (dut.u_ring_node.acknowledge_sync == dut.u_ring_node.request_toggle);
      toggle_late = dut.u_ring_node.request_toggle ^ consume_late;
      ring_splits++;
      #0.001;
      force dut.u_ring_node.request_toggle = toggle_late;
      #0.001;
      release dut.u_ring_node.request_toggle;
    end
  end

  // Late view of the receive reset at the LCRC check: NEXT_RCV_SEQ misses it
  realtime     check_reset_rise = -1.0;
  int          check_splits = 0;
  logic [11:0] seq_late;

  always @(posedge dut.u_rx_lcrc.reset) check_reset_rise = $realtime;

  always @(posedge core_clk) begin
    if (check_reset_rise >= 0.0 && $realtime > check_reset_rise && $realtime - check_reset_rise < SPREAD) begin
      seq_late = dut.u_rx_lcrc.next_rcv_seq + 12'(dut.u_rx_lcrc.result_good);
      check_splits++;
      #0.001;
      force dut.u_rx_lcrc.next_rcv_seq = seq_late;
      #0.001;
      release dut.u_rx_lcrc.next_rcv_seq;
    end
  end

  // Count retrain pulses and error-free TLPs on the receive bus
  int retrain_pulses = 0;
  int good_tlps = 0;
  int ended_tlps = 0;

  always @(posedge core_clk) begin
    if (link_retrain) retrain_pulses++;
    if (rx_tlp_valid && rx_tlp_eop) begin
      ended_tlps++;
      if (!rx_tlp_error) good_tlps++;
    end
  end

  // Send one request flit for the node and wait for its answer
  task automatic ring_request(input logic write, input logic [5:0] address, input logic [15:0] data,
                              output logic error, output logic [15:0] answer);
    int waited;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_data = {write ? FLIT_WRITE : FLIT_READ, 3'd0, address, 1'b0, 8'd0, data};
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (!(ring_out_valid && ring_out_data[35:34] == FLIT_RESPONSE) && waited < 100) begin
      @(posedge ring_clk);
      #0.1;
      waited++;
    end
    error = ring_out_data[24];
    answer = ring_out_data[15:0];
    if (waited == 100) fail($sformatf("no answer to the request for address %02h", address));
  endtask

  // Ring reset in the cycle in which a read reaches the node, after a write of
  // CONTROL bit 0. The read is taken whole or not at all, so there is no second
  // retrain pulse.
  task automatic ring_reset_split();
    logic        error;
    logic [15:0] answer;
    $display("ring reset 0.3 ns before the edge at which a read reaches the node");
    ring_request(1'b1, REG_CONTROL, 16'h0001, error, answer);
    if (error) fail("write of CONTROL bit 0 answered with an error");
    repeat (10) @(posedge core_clk);
    if (retrain_pulses != 1) fail($sformatf("%0d retrain pulses after one write of CONTROL bit 0", retrain_pulses));
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_data = {FLIT_READ, 3'd0, REG_STATUS, 1'b0, 8'd0, 16'h0000};
    #3.6;
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #23.9;
    ring_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    $display("  %0d split edges made, %0d retrain pulses", ring_splits, retrain_pulses);
    if (retrain_pulses != 1) fail($sformatf("a ring reset during a read repeated the earlier write: %0d retrain pulses", retrain_pulses));
    ring_request(1'b0, REG_REPLAY_TIMER_LIMIT, 16'h0000, error, answer);
    if (error || answer != 16'd1024) fail($sformatf("first read after the ring reset: error %b data %h", error, answer));
  endtask

  // Framer beats forced onto the LCRC check and the receive bus
  logic         beat_valid = 1'b0;
  logic [127:0] beat_data = '0;
  logic [3:0]   beat_stp = '0;
  logic [3:0]   beat_lcrc = '0;
  logic [3:0]   beat_body = '0;
  logic [3:0]   beat_first = '0;
  logic [3:0]   beat_last = '0;

  task automatic force_framer();
    force dut.u_rx_framer.rxf_valid = beat_valid;
    force dut.u_rx_framer.rxf_abort = 1'b0;
    force dut.u_rx_framer.rxf_dllp_valid = 2'b00;
    force dut.u_rx_framer.rxf_data = beat_data;
    force dut.u_rx_framer.rxf_stp = beat_stp;
    force dut.u_rx_framer.rxf_lcrc = beat_lcrc;
    force dut.u_rx_framer.rxf_tlp_dword = beat_body;
    force dut.u_rx_framer.rxf_tlp_first = beat_first;
    force dut.u_rx_framer.rxf_tlp_last = beat_last;
  endtask

  task automatic framer_beat(input logic valid, input logic [127:0] data, input logic [3:0] stp, input logic [3:0] lcrc,
                             input logic [3:0] body, input logic [3:0] first, input logic [3:0] last);
    beat_valid = valid;
    beat_data = data;
    beat_stp = stp;
    beat_lcrc = lcrc;
    beat_body = body;
    beat_first = first;
    beat_last = last;
  endtask

  // Receive reset 0.3 ns before the edge at which a good TLP's LCRC is
  // checked. NEXT_RCV_SEQ must count exactly the TLPs that the bus delivers
  // without error.
  task automatic receive_reset_split();
    logic [31:0] stp;
    logic [31:0] header [3];
    logic [31:0] crc;
    $display("receive reset 0.3 ns before the edge at which a TLP's LCRC is checked");
    link_state = LINK_RECOVERY;
    framer_beat(1'b0, '0, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000);
    force_framer();
    repeat (20) @(posedge core_clk);
    if (dut.u_link_control.dl_reset !== 1'b0) fail("the link layer did not leave DL_Inactive");

    // Memory read, three header dwords, sequence number NEXT_RCV_SEQ
    header = '{32'h0000_0001, 32'h0000_000F, 32'h1000_0000};
    stp = stp_token(11'd5, dut.u_rx_lcrc.next_rcv_seq);
    crc = lcrc_dword(LCRC_INIT, stp);
    foreach (header[index]) crc = lcrc_dword(crc, header[index]);
    #0.1;
    framer_beat(1'b1, {header[2], header[1], header[0], stp}, 4'b0001, 4'b0000, 4'b1110, 4'b0010, 4'b1000);
    @(posedge core_clk);
    #0.1;
    framer_beat(1'b1, {96'h0, lcrc_final(crc)}, 4'b0000, 4'b0001, 4'b0000, 4'b0000, 4'b0000);
    @(posedge core_clk);
    #0.1;
    framer_beat(1'b0, '0, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000);
    wait (dut.u_rx_lcrc.result_good === 1'b1);
    #0.6;
    rx_rst_n = 1'b0;
    #24.0;
    rx_rst_n = 1'b1;
    repeat (60) @(posedge core_clk);
    $display("  %0d split edges made, NEXT_RCV_SEQ %0d, %0d TLPs ended on the bus, %0d without error",
             check_splits, dut.u_rx_lcrc.next_rcv_seq, ended_tlps, good_tlps);
    if (ended_tlps != 1) fail($sformatf("%0d TLPs ended on the bus, sent 1", ended_tlps));
    if (dut.u_rx_lcrc.next_rcv_seq != 12'(good_tlps)) begin
      fail($sformatf("NEXT_RCV_SEQ %0d after %0d TLPs delivered without error", dut.u_rx_lcrc.next_rcv_seq, good_tlps));
    end
  endtask

  initial begin
    $display("tile_reset_edge_tb: reset");
    repeat (30) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (30) @(posedge core_clk);
    ring_reset_split();
    receive_reset_split();
    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
