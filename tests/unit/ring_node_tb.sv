// Register ring testbench: ring root, eight ring nodes and their register maps

module ring_node_tb;

  import link_pkg::*;

  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       ring_reset = 1'b1;
  logic [7:0] core_reset = 8'hFF;
  logic [7:0] core_clock_enable = 8'hFF;
  logic [7:0] bad_tlp_pulse = '0;
  logic [7:0][3:0] overflow_record = '0;
  logic [7:0][3:0] underflow_record = '0;
  logic [7:0] meet_armed = '0;
  logic [3:0][4:0] add_watermark [8];
  logic [3:0][4:0] drop_watermark [8];

  logic        request_valid = 1'b0;
  logic        request_ready;
  logic        request_write = 1'b0;
  logic [2:0]  request_port = '0;
  logic [5:0]  request_address = '0;
  logic [15:0] request_data = '0;
  logic        response_valid;
  logic        response_error;
  logic [15:0] response_data;

  logic        ring_valid [9];
  logic [35:0] ring_data [9];

  int errors = 0;
  int ring_resets = 0;

  always @(posedge ring_reset) ring_resets++;
  int register_accesses = 0;
  int host_requests = 0;
  int retrain_pulses [8] = '{default: 0};

  always #2 core_clk = !core_clk;
  always #8 ring_clk = !ring_clk;

  ring_root u_ring_root (
    .clk(ring_clk),
    .reset(ring_reset),
    .ring_request_valid(request_valid),
    .ring_request_ready(request_ready),
    .ring_request_write(request_write),
    .ring_request_port(request_port),
    .ring_request_address(request_address),
    .ring_request_data(request_data),
    .ring_response_valid(response_valid),
    .ring_response_error(response_error),
    .ring_response_data(response_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .ring_in_valid(ring_valid[8]),
    .ring_in_data(ring_data[8])
  );

  // Build the ring in the order 0, 1, 2, 3, 7, 6, 5, 4
  localparam int RING_POSITION [8] = '{0, 1, 2, 3, 7, 6, 5, 4};

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic        tile_clk;
    logic        access_valid;
    logic        access_write;
    logic [5:0]  access_address;
    logic [15:0] access_data;
    logic        register_valid;
    logic [15:0] register_data;
    logic        register_error;
    logic        force_retrain;
    logic [15:0] replay_timer_limit;
    logic [15:0] ack_latency_limit;

    assign tile_clk = core_clk & core_clock_enable[port];

    // Count force-retrain pulses
    always @(posedge tile_clk) begin
      if (force_retrain && !core_reset[port]) retrain_pulses[port]++;
    end

    // Count register accesses, never more than the host asked for
    always @(posedge tile_clk) begin
      if (access_valid && !core_reset[port]) register_accesses++;
    end

    ring_node u_ring_node (
      .ring_clk(ring_clk),
      .ring_reset(ring_reset),
      .core_clk(tile_clk),
      .core_reset(core_reset[port]),
      .scan_enable(1'b0),
      .ring_in_valid(ring_valid[RING_POSITION[port]]),
      .ring_in_data(ring_data[RING_POSITION[port]]),
      .ring_out_valid(ring_valid[RING_POSITION[port] + 1]),
      .ring_out_data(ring_data[RING_POSITION[port] + 1]),
      .access_valid(access_valid),
      .access_write(access_write),
      .access_address(access_address),
      .access_data(access_data),
      .response_valid(register_valid),
      .response_data(register_data),
      .response_error(register_error)
    );

    tile_registers u_tile_registers (
      .clk(tile_clk),
      .reset(core_reset[port]),
      .access_valid(access_valid),
      .access_write(access_write),
      .access_address(access_address),
      .access_data(access_data),
      .response_valid(register_valid),
      .response_data(register_data),
      .response_error(register_error),
      .dl_up(1'b1),
      .dl_state(2'd3),
      .link_state(4'(port)),
      .replay_num(2'd0),
      .rx_bad_tlp(bad_tlp_pulse[port]),
      .rx_bad_dllp(2'd0),
      .replay_started(1'b0),
      .rx_overflow(1'b0),
      .rx_framing_error(1'b0),
      .overflow_record(overflow_record[port] | {3'b000, meet_armed[port] && access_valid && access_write}),
      .underflow_record(underflow_record[port]),
      .force_retrain(force_retrain),
      .replay_timer_limit(replay_timer_limit),
      .ack_latency_limit(ack_latency_limit),
      .eb_add_watermark(add_watermark[port]),
      .eb_drop_watermark(drop_watermark[port])
    );
  end

  // Run one host access and return its response
  task automatic access(input logic write, input int port, input logic [5:0] address, input logic [15:0] data,
                        output logic error, output logic [15:0] result, output int cycles);
    logic abandoned;
    int   resets_before;
    @(negedge ring_clk);
    while (!request_ready) @(negedge ring_clk);
    resets_before = ring_resets;
    request_valid = 1'b1;
    host_requests++;
    request_write = write;
    request_port = 3'(port);
    request_address = address;
    request_data = data;
    @(negedge ring_clk);
    request_valid = 1'b0;
    cycles = 1;
    abandoned = 1'b0;
    while (!response_valid && !abandoned) begin
      @(negedge ring_clk);
      cycles++;
      // A ring reset abandons the access at the root as well
      if (ring_reset || ring_resets != resets_before) abandoned = 1'b1;
    end
    error = response_error || abandoned;
    result = response_data;
  endtask

  task automatic expect_access(input string label, input logic write, input int port, input logic [5:0] address,
                               input logic [15:0] data, input logic error, input logic [15:0] result);
    expect_answer(label, write, port, address, data, error, result, 1'b0);
  endtask

  // The data of an error answer is compared only where the answer defines it
  task automatic expect_answer(input string label, input logic write, input int port, input logic [5:0] address,
                               input logic [15:0] data, input logic error, input logic [15:0] result,
                               input logic data_with_error);
    logic        seen_error;
    logic [15:0] seen_data;
    int          cycles;
    access(write, port, address, data, seen_error, seen_data, cycles);
    if (seen_error !== error || ((!error || data_with_error) && seen_data !== result)) begin
      $display("ERROR: %s: error %b data %h, expected error %b data %h", label, seen_error, seen_data, error, result);
      errors++;
    end else begin
      $display("  %s: ok (%0d ring cycles)", label, cycles);
    end
  endtask

  // Pulse one lane's overflow or underflow record for one core cycle
  task automatic record_error(input int port, input int lane, input logic underflow);
    @(negedge core_clk);
    if (underflow) underflow_record[port][lane] = 1'b1;
    else overflow_record[port][lane] = 1'b1;
    @(negedge core_clk);
    overflow_record[port] = '0;
    underflow_record[port] = '0;
  endtask

  // Compare the pairs that a port drives to the front end
  task automatic check_watermarks(input string label, input int port, input logic [4:0] add [4],
                                  input logic [4:0] drop [4]);
    logic mismatch = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (add_watermark[port][lane] !== add[lane] || drop_watermark[port][lane] !== drop[lane]) mismatch = 1'b1;
    end
    if (mismatch) begin
      $display("ERROR: %s: %p %p", label, add_watermark[port], drop_watermark[port]);
      errors++;
    end else begin
      $display("  %s: ok", label);
    end
  endtask

  // ADD below 5 or above 10, DROP below 12 or above 14
  logic [15:0] refused_pair [6] = '{16'h0C04, 16'h0C0B, 16'h0B06, 16'h0F06, 16'h1006, 16'h0000};

  logic        random_error;
  logic [15:0] random_data;
  int          random_cycles;
  logic [15:0] written [8];
  int          hangs = 0;
  int          answered = 0;

  // Core reset of port 5 while its node waits for an even-numbered access, with
  // the ring side's core reset synchronizer one ring cycle late, as when its
  // first flop resolves late. The acknowledge toggle may then reach the ring
  // side first, and the answer must still be an error with the request's data.
  task automatic core_reset_late_ring_side();
    logic        seen_error;
    logic [15:0] seen_data;
    int          cycles;
    $display("ring_node_tb: core reset seen late by the ring side");
    if (g_port[5].u_ring_node.request_toggle !== 1'b0) begin
      expect_access("port 5 read to make the next access even", 1'b0, 5, REG_STATUS, 16'd0, 1'b0, 16'h002F);
    end
    expect_access("port 5 read before the reset", 1'b0, 5, REG_STATUS, 16'd0, 1'b0, 16'h002F);
    fork
      access(1'b1, 5, REG_ACK_LATENCY_LIMIT, 16'hBEEF, seen_error, seen_data, cycles);
      begin
        @(posedge g_port[5].u_ring_node.waiting);
        @(negedge core_clk);
        force g_port[5].u_ring_node.u_core_reset_sync.data_out = 1'b0;
        core_reset[5] = 1'b1;
        @(posedge g_port[5].u_ring_node.u_core_reset_sync.meta);
        @(posedge ring_clk);
        @(negedge ring_clk);
        release g_port[5].u_ring_node.u_core_reset_sync.data_out;
        repeat (24) @(negedge core_clk);
        core_reset[5] = 1'b0;
      end
    join
    if (seen_error !== 1'b1 || seen_data !== 16'hBEEF) begin
      $display("ERROR: write answered with error %b data %h, expected error 1 data beef", seen_error, seen_data);
      errors++;
    end else begin
      $display("  write cut by the core reset answered with an error: ok");
    end
    repeat (10) @(negedge ring_clk);
    expect_access("port 5 after the reset", 1'b0, 5, REG_ACK_LATENCY_LIMIT, 16'd0, 1'b0, 16'd256);
    written[5] = 16'd1024;
  endtask

  initial begin
    $display("ring_node_tb: reset");
    repeat (8) @(negedge ring_clk);
    ring_reset = 1'b0;
    core_reset = '0;
    repeat (4) @(negedge ring_clk);

    $display("ring_node_tb: STATUS of every port");
    for (int port = 0; port < 8; port++) begin
      expect_access($sformatf("port %0d STATUS", port), 1'b0, port, REG_STATUS, 16'd0, 1'b0, 16'(port << 3) | 16'h0007);
    end

    $display("ring_node_tb: writes land in one port only");
    for (int port = 0; port < 8; port++) begin
      expect_access($sformatf("port %0d write", port), 1'b1, port, REG_REPLAY_TIMER_LIMIT, 16'(100 + port), 1'b0, 16'(100 + port));
    end
    for (int port = 0; port < 8; port++) begin
      expect_access($sformatf("port %0d read back", port), 1'b0, port, REG_REPLAY_TIMER_LIMIT, 16'd0, 1'b0, 16'(100 + port));
      written[port] = 16'(100 + port);
    end

    $display("ring_node_tb: address decode");
    expect_access("unknown address", 1'b0, 5, 6'h3F, 16'd0, 1'b1, 16'd0);
    expect_answer("unknown address write answers with its data", 1'b1, 5, 6'h3F, 16'hA5C3, 1'b1, 16'hA5C3, 1'b1);
    expect_access("watermark reset value", 1'b0, 5, REG_EB_WATERMARK_BASE + 6'd2, 16'd0, 1'b0, 16'h0E06);
    expect_answer("illegal watermark write refused with the kept value", 1'b1, 5, REG_EB_WATERMARK_BASE, 16'h1234,
                  1'b1, 16'h0E06, 1'b1);
    expect_access("refused write keeps the watermark", 1'b0, 5, REG_EB_WATERMARK_BASE, 16'd0, 1'b0, 16'h0E06);
    expect_access("error status reset value", 1'b0, 5, REG_EB_ERROR_STATUS, 16'd0, 1'b0, 16'd0);
    expect_access("ACK latency reset value", 1'b0, 6, REG_ACK_LATENCY_LIMIT, 16'd0, 1'b0, 16'd256);

    expect_access("write to STATUS ignored", 1'b1, 1, REG_STATUS, 16'hFFFF, 1'b0, 16'hFFFF);
    expect_access("STATUS unchanged", 1'b0, 1, REG_STATUS, 16'd0, 1'b0, 16'h000F);
    expect_access("force retrain", 1'b1, 6, REG_CONTROL, 16'h0001, 1'b0, 16'h0001);
    expect_access("CONTROL reads 0 after the pulse", 1'b0, 6, REG_CONTROL, 16'd0, 1'b0, 16'h0000);
    expect_access("CONTROL write of 0", 1'b1, 6, REG_CONTROL, 16'h0000, 1'b0, 16'h0000);
    if (retrain_pulses[6] != 1 || retrain_pulses[5] != 0) begin
      $display("ERROR: %0d force-retrain pulses at port 6, %0d at port 5", retrain_pulses[6], retrain_pulses[5]);
      errors++;
    end else begin
      $display("  one force-retrain pulse: ok");
    end

    $display("ring_node_tb: elastic-buffer registers");
    for (int port = 0; port < 8; port++) begin
      for (int lane = 0; lane < 4; lane++) begin
        expect_access($sformatf("port %0d watermark %0d reset value", port, lane), 1'b0, port,
                      REG_EB_WATERMARK_BASE + 6'(lane), 16'd0, 1'b0, 16'h0E06);
      end
      expect_access($sformatf("port %0d error status reset value", port), 1'b0, port, REG_EB_ERROR_STATUS, 16'd0,
                    1'b0, 16'd0);
    end

    // Write a legal pair with the unused bits set to one lane of port 2
    for (int lane = 0; lane < 4; lane++) begin
      automatic logic [15:0] pair = {3'b111, 5'(12 + lane % 3), 3'b111, 5'(5 + lane)};
      expect_access($sformatf("lane %0d legal pair", lane), 1'b1, 2, REG_EB_WATERMARK_BASE + 6'(lane), pair, 1'b0, pair);
      expect_access($sformatf("lane %0d pair without the unused bits", lane), 1'b0, 2, REG_EB_WATERMARK_BASE + 6'(lane),
                    16'd0, 1'b0, pair & 16'h1F1F);
    end
    check_watermarks("port 2 outputs the four pairs", 2, '{5'd5, 5'd6, 5'd7, 5'd8}, '{5'd12, 5'd13, 5'd14, 5'd12});
    check_watermarks("port 1 keeps its reset pairs", 1, '{default: 5'd6}, '{default: 5'd14});
    expect_access("other port keeps its pair", 1'b0, 1, REG_EB_WATERMARK_BASE + 6'd1, 16'd0, 1'b0, 16'h0E06);

    // Range ends, then refused writes that answer with the kept value
    expect_access("ADD 10 and DROP 12 taken", 1'b1, 2, REG_EB_WATERMARK_BASE + 6'd3, 16'h0C0A, 1'b0, 16'h0C0A);
    expect_access("ADD 5 and DROP 14 taken", 1'b1, 2, REG_EB_WATERMARK_BASE + 6'd3, 16'h0E05, 1'b0, 16'h0E05);
    expect_access("range ends read back", 1'b0, 2, REG_EB_WATERMARK_BASE + 6'd3, 16'd0, 1'b0, 16'h0E05);
    foreach (refused_pair[index]) begin
      expect_answer($sformatf("pair %h refused", refused_pair[index]), 1'b1, 2, REG_EB_WATERMARK_BASE + 6'd3,
                    refused_pair[index], 1'b1, 16'h0E05, 1'b1);
    end
    expect_access("refused pairs leave the register", 1'b0, 2, REG_EB_WATERMARK_BASE + 6'd3, 16'd0, 1'b0, 16'h0E05);
    for (int port = 0; port < 8; port++) begin
      expect_answer($sformatf("port %0d DROP 15 refused", port), 1'b1, port, REG_EB_WATERMARK_BASE, 16'h0F06, 1'b1,
                    (port == 2) ? 16'h0C05 : 16'h0E06, 1'b1);
      expect_answer($sformatf("port %0d DROP 16 refused", port), 1'b1, port, REG_EB_WATERMARK_BASE, 16'h1006, 1'b1,
                    (port == 2) ? 16'h0C05 : 16'h0E06, 1'b1);
    end
    check_watermarks("port 2 outputs after the refusals", 2, '{5'd5, 5'd6, 5'd7, 5'd5}, '{5'd12, 5'd13, 5'd14, 5'd14});

    // Sticky errors, cleared only by writing 1
    record_error(0, 2, 1'b0);
    record_error(0, 1, 1'b1);
    record_error(7, 3, 1'b1);
    expect_access("overflow and underflow set their bits", 1'b0, 0, REG_EB_ERROR_STATUS, 16'd0, 1'b0, 16'h0024);
    expect_access("other port sets its own bit", 1'b0, 7, REG_EB_ERROR_STATUS, 16'd0, 1'b0, 16'h0080);
    expect_access("write of 0", 1'b1, 0, REG_EB_ERROR_STATUS, 16'h0000, 1'b0, 16'h0000);
    expect_access("write of 0 keeps the bits", 1'b0, 0, REG_EB_ERROR_STATUS, 16'd0, 1'b0, 16'h0024);
    expect_access("write of the other bits", 1'b1, 0, REG_EB_ERROR_STATUS, 16'hFFDB, 1'b0, 16'hFFDB);
    expect_access("other bits keep the set bits", 1'b0, 0, REG_EB_ERROR_STATUS, 16'd0, 1'b0, 16'h0024);
    expect_access("clear the overflow bit", 1'b1, 0, REG_EB_ERROR_STATUS, 16'h0004, 1'b0, 16'h0004);
    expect_access("underflow bit stays", 1'b0, 0, REG_EB_ERROR_STATUS, 16'd0, 1'b0, 16'h0020);
    expect_access("status write of FFFFh", 1'b1, 0, REG_EB_ERROR_STATUS, 16'hFFFF, 1'b0, 16'hFFFF);
    expect_access("every bit cleared", 1'b0, 0, REG_EB_ERROR_STATUS, 16'd0, 1'b0, 16'h0000);
    expect_access("the other port is untouched", 1'b0, 7, REG_EB_ERROR_STATUS, 16'd0, 1'b0, 16'h0080);

    // A record high in the access cycle of the clearing write wins
    record_error(6, 0, 1'b0);
    meet_armed[6] = 1'b1;
    expect_access("clear in the cycle of a new error", 1'b1, 6, REG_EB_ERROR_STATUS, 16'h0001, 1'b0, 16'h0001);
    meet_armed[6] = 1'b0;
    expect_access("set wins over the clear", 1'b0, 6, REG_EB_ERROR_STATUS, 16'd0, 1'b0, 16'h0001);
    expect_access("clear once the error is gone", 1'b1, 6, REG_EB_ERROR_STATUS, 16'h00FF, 1'b0, 16'h00FF);
    expect_access("bit cleared", 1'b0, 6, REG_EB_ERROR_STATUS, 16'd0, 1'b0, 16'h0000);

    $display("ring_node_tb: counters");
    repeat (3) begin
      @(negedge core_clk);
      bad_tlp_pulse[2] = 1'b1;
      @(negedge core_clk);
      bad_tlp_pulse[2] = 1'b0;
    end
    expect_access("bad TLP count", 1'b0, 2, REG_RX_BAD_TLP, 16'd0, 1'b0, 16'd3);
    expect_access("write clears", 1'b1, 2, REG_RX_BAD_TLP, 16'd0, 1'b0, 16'd0);
    expect_access("count after clear", 1'b0, 2, REG_RX_BAD_TLP, 16'd0, 1'b0, 16'd0);

    $display("ring_node_tb: a port in core reset");
    expect_access("port 3 pair before the reset", 1'b1, 3, REG_EB_WATERMARK_BASE + 6'd1, 16'h0C08, 1'b0, 16'h0C08);
    record_error(3, 1, 1'b0);
    core_reset[3] = 1'b1;
    repeat (4) @(negedge ring_clk);
    expect_access("request to a port in reset", 1'b0, 3, REG_STATUS, 16'd0, 1'b1, 16'd0);
    expect_access("other ports still answer", 1'b0, 7, REG_STATUS, 16'd0, 1'b0, 16'h003F);
    core_reset[3] = 1'b0;
    @(negedge core_clk);
    expect_access("first access after the reset", 1'b0, 3, REG_REPLAY_TIMER_LIMIT, 16'd0, 1'b0, 16'd1024);
    expect_access("core reset returns the pair to 0E06h", 1'b0, 3, REG_EB_WATERMARK_BASE + 6'd1, 16'd0, 1'b0, 16'h0E06);
    expect_access("core reset clears the error status", 1'b0, 3, REG_EB_ERROR_STATUS, 16'd0, 1'b0, 16'h0000);
    check_watermarks("port 3 outputs after the reset", 3, '{default: 5'd6}, '{default: 5'd14});
    written[3] = 16'd1024;
    core_reset_late_ring_side();

    $display("ring_node_tb: a port with its core clock stopped");
    core_clock_enable[4] = 1'b0;
    access(1'b0, 4, REG_STATUS, 16'd0, random_error, random_data, random_cycles);
    if (random_error !== 1'b1 || random_cycles < RING_TIMEOUT || random_cycles > RING_TIMEOUT + 4) begin
      $display("ERROR: timeout after %0d ring cycles, error %b", random_cycles, random_error);
      errors++;
    end else begin
      $display("  timeout error after %0d ring cycles: ok", random_cycles);
    end
    core_clock_enable[4] = 1'b1;
    repeat (20) @(negedge ring_clk);
    expect_access("port answers again after its clock returns", 1'b0, 4, REG_STATUS, 16'd0, 1'b0, 16'h0027);

    $display("ring_node_tb: resets during accesses");
    for (int trial = 0; trial < 1000; trial++) begin
      automatic int port = $urandom_range(7);
      automatic logic write = 1'($urandom_range(1));
      automatic logic [15:0] value = 16'($urandom);
      automatic int delay = $urandom_range(60);
      automatic int which = $urandom_range(9);
      if (trial % 100 == 0) $display("  trial %0d", trial);
      fork
        begin
          access(write, port, REG_REPLAY_TIMER_LIMIT, value, random_error, random_data, random_cycles);
          answered++;
          if (random_cycles > RING_TIMEOUT + 4) hangs++;
          if (which >= 2 && !random_error && !write && random_data !== written[port]) begin
            $display("ERROR: trial %0d port %0d read %h, expected %h", trial, port, random_data, written[port]);
            errors++;
          end
          if (!random_error && write) written[port] = value;
        end
        begin
          repeat (delay) @(negedge core_clk);
          if (which == 0) begin
            core_reset[port] = 1'b1;
            repeat (24) @(negedge core_clk);
            core_reset[port] = 1'b0;
            written[port] = 16'd1024;
          end else if (which == 1) begin
            ring_reset = 1'b1;
            repeat (6) @(negedge ring_clk);
            ring_reset = 1'b0;
          end
        end
      join
      if (which <= 1) begin
        // A write cut by a reset may or may not have landed, so read back what stands.
        repeat (30) @(negedge ring_clk);
        access(1'b0, port, REG_REPLAY_TIMER_LIMIT, 16'd0, random_error, random_data, random_cycles);
        if (random_error) begin
          $display("ERROR: trial %0d port %0d first access after the reset failed", trial, port);
          errors++;
        end
        written[port] = random_data;
      end
    end
    $display("  %0d accesses answered, %0d past the timeout", answered, hangs);
    if (hangs != 0) errors++;
    $display("  %0d host requests, %0d register accesses", host_requests, register_accesses);
    if (register_accesses > host_requests) begin
      $display("ERROR: more register accesses than requests");
      errors++;
    end

    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000000;
    $display("ERROR: run did not finish");
    $display("FAIL");
    $finish;
  end

endmodule
