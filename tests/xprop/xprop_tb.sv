// Unknown-output check of the tile after reset
`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CORE_PERIOD = 1ns;
  localparam realtime RING_PERIOD = 4ns;
  localparam int RESET_CYCLES = 40;
  localparam int CHECK_FROM_CYCLE = 8;
  localparam int LINK_UP_LIMIT = 3000;
  localparam int READY_LIMIT = 200;
  localparam int TLP_COUNT = 24;
  localparam realtime WATCHDOG = 50us;

  // Keep the lane clocks stopped this long after the core reset, as while the
  // PHY locks, so that the core side runs for well over its settle count before
  // any lane register is clocked
  localparam int LANE_LOCK_CYCLES = 200;

  localparam logic [3:0] LINK_DETECT = 4'd0;
  localparam logic [3:0] LINK_POLLING = 4'd1;
  localparam logic [3:0] LINK_CONFIG = 4'd2;
  localparam logic [3:0] LINK_L0 = 4'd3;
  localparam logic [3:0] LINK_RECOVERY = 4'd4;

  // Clocks
  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic       lane_clock_run = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Lane clocks run at the core period with their own phases, so that a
  // looped-back lane word is taken exactly once
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.25ns + lane * 0.15ns);
      forever begin
        #(CORE_PERIOD / 2);
        lane_clk[lane] = lane_clock_run ? ~lane_clk[lane] : 1'b0;
      end
    end
  end

  // Inputs
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         loopback = 1'b0;
  logic [3:0]   link_state = LINK_DETECT;
  logic         rx_tlp_ready = 1'b1;
  logic         tx_tlp_valid = 1'b0;
  logic [127:0] tx_tlp_data = '0;
  logic         tx_tlp_sop = 1'b0;
  logic         tx_tlp_eop = 1'b0;
  logic [1:0]   tx_tlp_eop_dword = '0;
  logic         credit_release_valid = 1'b0;
  logic [1:0]   credit_release_class = '0;
  logic [3:0]   credit_release_header = '0;
  logic [7:0]   credit_release_data = '0;
  logic         credit_rx_empty = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [35:0]  ring_in_data = '0;

  // Outputs
  wire [31:0]  lane_tx_data [4];
  wire         rx_tlp_valid;
  wire [127:0] rx_tlp_data;
  wire         rx_tlp_sop;
  wire         rx_tlp_eop;
  wire [1:0]   rx_tlp_sop_dword;
  wire [1:0]   rx_tlp_eop_dword;
  wire         rx_tlp_error;
  wire         tx_tlp_ready;
  wire         credit_tx_limit_valid;
  wire [1:0]   credit_tx_limit_class;
  wire [7:0]   credit_tx_limit_header;
  wire [11:0]  credit_tx_limit_data;
  wire         credit_tx_limit_infinite_header;
  wire         credit_tx_limit_infinite_data;
  wire         link_dl_up;
  wire         link_retrain;
  wire         ring_out_valid;
  wire [35:0]  ring_out_data;

  // Lanes idle, or looped back from the transmitter
  wire [31:0] lane_rx_data [4];
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_data
    assign lane_rx_data[lane] = loopback ? lane_tx_data[lane] : 32'd0;
  end

  link_tile u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_rx_clk(lane_clk[0]),
    .lane1_rx_clk(lane_clk[1]),
    .lane2_rx_clk(lane_clk[2]),
    .lane3_rx_clk(lane_clk[3]),
    .lane0_rx_data(lane_rx_data[0]),
    .lane1_rx_data(lane_rx_data[1]),
    .lane2_rx_data(lane_rx_data[2]),
    .lane3_rx_data(lane_rx_data[3]),
    .lane0_tx_data(lane_tx_data[0]),
    .lane1_tx_data(lane_tx_data[1]),
    .lane2_tx_data(lane_tx_data[2]),
    .lane3_tx_data(lane_tx_data[3]),
    .rx_rst_n(rx_rst_n),
    .rx_tlp_valid(rx_tlp_valid),
    .rx_tlp_ready(rx_tlp_ready),
    .rx_tlp_data(rx_tlp_data),
    .rx_tlp_sop(rx_tlp_sop),
    .rx_tlp_eop(rx_tlp_eop),
    .rx_tlp_sop_dword(rx_tlp_sop_dword),
    .rx_tlp_eop_dword(rx_tlp_eop_dword),
    .rx_tlp_error(rx_tlp_error),
    .tx_tlp_valid(tx_tlp_valid),
    .tx_tlp_ready(tx_tlp_ready),
    .tx_tlp_data(tx_tlp_data),
    .tx_tlp_sop(tx_tlp_sop),
    .tx_tlp_eop(tx_tlp_eop),
    .tx_tlp_sop_dword(2'd0),
    .tx_tlp_eop_dword(tx_tlp_eop_dword),
    .credit_release_valid(credit_release_valid),
    .credit_release_class(credit_release_class),
    .credit_release_header(credit_release_header),
    .credit_release_data(credit_release_data),
    .credit_rx_empty(credit_rx_empty),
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
    .scan_out()
  );

  // Unknown-value record, one entry per output
  localparam int SIGNALS = 22;
  string names [SIGNALS] = '{
    "rx_tlp_valid", "rx_tlp_sop", "rx_tlp_eop", "rx_tlp_sop_dword", "rx_tlp_eop_dword", "rx_tlp_error",
    "tx_tlp_ready", "credit_tx_limit_valid", "credit_tx_limit_class", "credit_tx_limit_infinite_header",
    "credit_tx_limit_infinite_data", "link_dl_up", "link_retrain",
    "lane0_tx_data", "lane1_tx_data", "lane2_tx_data", "lane3_tx_data",
    "ring_out_valid",
    "rx_tlp_data (with valid)", "credit_tx_limit_header (with valid)", "credit_tx_limit_data (with valid)",
    "ring_out_data (with valid)"
  };
  int unknown_count [SIGNALS];
  realtime first_unknown [SIGNALS];
  int core_cycle = 0;
  int ring_cycle = 0;
  int core_checks = 0;
  int ring_checks = 0;
  bit check_core = 1'b0;
  bit check_ring = 1'b0;
  string start_mode = "running";

  task automatic note(int index, logic known);
    if (!known) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("xprop: %0t: first unknown value on %s (core cycle %0d, link_state %0d)",
                 $realtime, names[index], core_cycle, link_state);
      end
      unknown_count[index]++;
    end
  endtask

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Sample the core outputs in the middle of each cycle
  always @(negedge core_clk) begin
    if (check_core) begin
      core_checks++;
      note(0, !$isunknown(rx_tlp_valid));
      note(1, !$isunknown(rx_tlp_sop));
      note(2, !$isunknown(rx_tlp_eop));
      note(3, !$isunknown(rx_tlp_sop_dword));
      note(4, !$isunknown(rx_tlp_eop_dword));
      note(5, !$isunknown(rx_tlp_error));
      note(6, !$isunknown(tx_tlp_ready));
      note(7, !$isunknown(credit_tx_limit_valid));
      note(8, !$isunknown(credit_tx_limit_class));
      note(9, !$isunknown(credit_tx_limit_infinite_header));
      note(10, !$isunknown(credit_tx_limit_infinite_data));
      note(11, !$isunknown(link_dl_up));
      note(12, !$isunknown(link_retrain));
      for (int lane = 0; lane < 4; lane++) note(13 + lane, !$isunknown(lane_tx_data[lane]));
      note(18, !(rx_tlp_valid === 1'b1) || !$isunknown(rx_tlp_data));
      note(19, !(credit_tx_limit_valid === 1'b1) || !$isunknown(credit_tx_limit_header));
      note(20, !(credit_tx_limit_valid === 1'b1) || !$isunknown(credit_tx_limit_data));
    end
  end

  // Sample the ring outputs in the middle of each ring cycle
  always @(negedge ring_clk) begin
    if (check_ring) begin
      ring_checks++;
      note(17, !$isunknown(ring_out_valid));
      note(21, !(ring_out_valid === 1'b1) || !$isunknown(ring_out_data));
    end
  end

  // Traffic counters
  int tlps_sent = 0;
  int beats_received = 0;
  int eops_received = 0;
  int ring_responses = 0;
  int credit_limits = 0;
  bit sending_stalled = 1'b0;

  always @(posedge core_clk) begin
    if (rx_tlp_valid === 1'b1 && rx_tlp_ready) begin
      beats_received++;
      if (rx_tlp_eop === 1'b1) eops_received++;
    end
    if (credit_tx_limit_valid === 1'b1) credit_limits++;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[35:34] === 2'd3) ring_responses++;
  end

  // Pause the receive bus now and then, for at most three cycles
  always @(posedge core_clk) begin
    if (loopback) rx_tlp_ready <= ($urandom_range(0, 7) != 0) || !rx_tlp_ready ? 1'b1 : 1'b0;
    else rx_tlp_ready <= 1'b1;
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Send one ring request to this tile (hops 0) and wait for the ring to carry it
  task automatic ring_request(bit write, logic [5:0] address, logic [15:0] data);
    @(posedge ring_clk);
    #0.2ns;
    ring_in_valid = 1'b1;
    ring_in_data = {write ? 2'd1 : 2'd2, 3'd0, address, 1'b0, 8'd0, data};
    @(posedge ring_clk);
    #0.2ns;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (30) @(posedge ring_clk);
  endtask

  // Offer one memory request TLP with a 3DW or 4DW header, beat after beat without a gap
  task automatic send_tlp(int data_dwords, bit four_dword_header);
    logic [31:0] dwords [$];
    logic [31:0] header;
    int total;
    int beats;
    int waited;
    header = '0;
    header[31:24] = 8'(data_dwords);
    header[17:16] = 2'(data_dwords >> 8);
    header[6] = (data_dwords != 0);
    header[5] = four_dword_header;
    dwords.push_back(header);
    dwords.push_back(32'h0000_000f);
    dwords.push_back(32'h1000_0000 + 32'(tlps_sent));
    if (four_dword_header) dwords.push_back(32'h0000_0001);
    for (int index = 0; index < data_dwords; index++) dwords.push_back($urandom);
    total = dwords.size();
    beats = (total + 3) / 4;
    @(posedge core_clk);
    #0.1ns;
    for (int beat = 0; beat < beats; beat++) begin
      tx_tlp_valid = 1'b1;
      tx_tlp_sop = (beat == 0);
      tx_tlp_eop = (beat == beats - 1);
      tx_tlp_eop_dword = 2'(total - 1);
      for (int position = 0; position < 4; position++) begin
        tx_tlp_data[32*position +: 32] = (4 * beat + position < total) ? dwords[4 * beat + position] : 32'd0;
      end
      // Hold the beat until the tile takes it
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (tx_tlp_ready !== 1'b1 && waited < READY_LIMIT);
      if (tx_tlp_ready !== 1'b1) begin
        $error("xprop: tx_tlp_ready not high %0d cycles into TLP %0d; no more TLPs sent", READY_LIMIT, tlps_sent);
        tx_tlp_valid = 1'b0;
        sending_stalled = 1'b1;
        return;
      end
      #0.1ns;
    end
    tx_tlp_valid = 1'b0;
    tx_tlp_sop = 1'b0;
    tx_tlp_eop = 1'b0;
    tlps_sent++;
  endtask

  task automatic release_credit(logic [1:0] credit_class, logic [3:0] header, logic [7:0] data);
    @(posedge core_clk);
    #0.1ns;
    credit_release_valid = 1'b1;
    credit_release_class = credit_class;
    credit_release_header = header;
    credit_release_data = data;
    @(posedge core_clk);
    #0.1ns;
    credit_release_valid = 1'b0;
  endtask

  task automatic set_link_state(logic [3:0] state, int hold_cycles);
    @(posedge core_clk);
    #0.1ns;
    link_state = state;
    core_cycles(hold_cycles);
  endtask

  // Reset with the lane clocks as the start mode asks
  task automatic apply_resets();
    lane_clock_run = (start_mode == "running");
    core_cycles(RESET_CYCLES);
    #0.3ns;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xprop: %0t: core and ring resets released", $realtime);
    case (start_mode)
      "running": begin
        core_cycles(5);
      end
      "lanes_stopped": begin
        core_cycles(LANE_LOCK_CYCLES);
        lane_clock_run = 1'b1;
        $display("xprop: %0t: lane clocks started", $realtime);
        core_cycles(10);
      end
      "lanes_with_release": begin
        core_cycles(LANE_LOCK_CYCLES);
        lane_clock_run = 1'b1;
        $display("xprop: %0t: lane clocks started", $realtime);
      end
      default: $fatal(1, "xprop: unknown start mode %s", start_mode);
    endcase
    #0.3ns;
    rx_rst_n = 1'b1;
    $display("xprop: %0t: rx_rst_n released", $realtime);
  endtask

  // Receive reset alone, with the lane clocks stopped until it is released
  task automatic receive_reset();
    @(posedge core_clk);
    #0.3ns;
    rx_rst_n = 1'b0;
    lane_clock_run = 1'b0;
    core_cycles(30);
    lane_clock_run = 1'b1;
    #0.3ns;
    rx_rst_n = 1'b1;
    $display("xprop: %0t: rx_rst_n pulsed with the lane clocks stopped", $realtime);
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG);
    $fatal(1, "xprop: watchdog: the run did not end within %0t", WATCHDOG);
  end

  initial begin
    int failed;
    int waited;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("start=%s", start_mode));
    $display("xprop: start mode %s", start_mode);

    // Check from a few cycles into the reset, once the synchronous resets have acted
    fork
      begin
        core_cycles(CHECK_FROM_CYCLE);
        check_core = 1'b1;
      end
      begin
        repeat (CHECK_FROM_CYCLE / 2) @(posedge ring_clk);
        check_ring = 1'b1;
      end
    join_none

    apply_resets();

    // Lanes idle with the link down, with register reads over the ring
    set_link_state(LINK_DETECT, 100);
    ring_request(1'b0, 6'h00, 16'h0000);
    ring_request(1'b0, 6'h07, 16'h0000);
    set_link_state(LINK_POLLING, 60);
    set_link_state(LINK_CONFIG, 60);
    $display("xprop: %0t: idle phase done, %0d core cycles", $realtime, core_cycle);

    // Link up over the loopback
    loopback = 1'b1;
    set_link_state(LINK_L0, 0);
    waited = 0;
    while (link_dl_up !== 1'b1 && waited < LINK_UP_LIMIT) begin
      core_cycles(1);
      waited++;
    end
    if (link_dl_up !== 1'b1) begin
      $error("xprop: link_dl_up not high %0d cycles after L0 over the loopback", LINK_UP_LIMIT);
    end else begin
      $display("xprop: %0t: link up %0d cycles after L0", $realtime, waited);
    end

    // Traffic: TLPs, credit releases and register accesses
    fork
      begin
        for (int index = 0; index < TLP_COUNT && !sending_stalled; index++) begin
          send_tlp((index * 5) % 17, index[0]);
          if (index % 4 == 3) release_credit(2'(index % 3), 4'd1, 8'd2);
        end
      end
      begin
        ring_request(1'b1, 6'h07, 16'd900);
        ring_request(1'b0, 6'h07, 16'h0000);
        ring_request(1'b0, 6'h02, 16'h0000);
      end
    join
    core_cycles(400);
    $display("xprop: %0t: traffic done: %0d TLPs sent, %0d received in %0d beats, %0d credit limits, %0d ring responses",
             $realtime, tlps_sent, eops_received, beats_received, credit_limits, ring_responses);

    // Fail a run in which the traffic did not come back, since its outputs were never exercised
    if (tlps_sent != TLP_COUNT || eops_received != tlps_sent || ring_responses == 0) begin
      $error("xprop: the loopback traffic did not complete");
    end

    // Link down, then a receive reset alone with the lane clocks stopped
    loopback = 1'b0;
    set_link_state(LINK_RECOVERY, 24);
    set_link_state(LINK_DETECT, 100);
    receive_reset();
    core_cycles(100);

    // Report
    failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] != 0) begin
        failed++;
        $display("xprop: FAIL %s unknown in %0d samples, first at %0t", names[index], unknown_count[index],
                 first_unknown[index]);
      end
    end
    $display("xprop: %0d core and %0d ring samples checked over %0d core cycles", core_checks, ring_checks, core_cycle);
    if (failed == 0) begin
      $display("xprop: PASS (%s)", start_mode);
    end else begin
      $error("xprop: %0d outputs unknown after reset", failed);
      $display("xprop: FAIL (%s)", start_mode);
    end
    $finish;
  end

endmodule
