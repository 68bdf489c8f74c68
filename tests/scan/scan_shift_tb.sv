// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count and lengths, and the instance of the netlist under test
  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int WALK_LENGTH = MAX_LENGTH + 16;
  localparam int RANDOM_LENGTH = MAX_LENGTH + 64;
  localparam int STREAM_LENGTH = 2 * WALK_LENGTH + RANDOM_LENGTH;
  localparam int CYCLES = STREAM_LENGTH + MAX_LENGTH;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  bit stream [CHAINS][STREAM_LENGTH];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int inverted [CHAINS];
  int early [CHAINS];
  int first_mismatch [CHAINS];
  int seed = 1;

  `include "scan_dut.svh"

  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

  // Build each chain's stream: a walking one, a walking zero, then pseudo-random bits
  task automatic build_streams();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(chain) << 8) ^ 32'h1;
      for (int k = 0; k < STREAM_LENGTH; k++) begin
        if (k < WALK_LENGTH) begin
          stream[chain][k] = (k == 0);
        end else if (k < 2 * WALK_LENGTH) begin
          stream[chain][k] = (k != WALK_LENGTH);
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[chain][k] = state[31];
        end
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      inverted[chain] = 0;
      early[chain] = 0;
      first_mismatch[chain] = -1;
    end
  endtask

  // Compare one sample of scan_out with the bit shifted in exactly LENGTH cycles before
  task automatic check_sample(int cycle);
    logic expected;
    int position;
    for (int chain = 0; chain < CHAINS; chain++) begin
      position = cycle - CHAIN_LENGTH[chain];
      if (position < 0) begin
        if (!$isunknown(scan_out[chain])) early[chain]++;
      end else if (position < STREAM_LENGTH) begin
        expected = stream[chain][position] ^ CHAIN_LENGTH[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (scan_out[chain] === ~expected) inverted[chain]++;
          if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
        end
      end
    end
  endtask

  initial begin
    int failed;

    failed = 0;
    void'($value$plusargs("seed=%d", seed));
    if (CHAINS == 0) $fatal(1, "scan_shift: no chains to test");
    build_streams();
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns, seed %0d",
             CHAINS, MAX_LENGTH, CYCLES, SHIFT_PERIOD, seed);

    // Drive each bit 1 ns after the rising edge and sample 1 ns before the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge shift_clock);
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < STREAM_LENGTH) ? stream[chain][cycle] : 1'b0;
      end
      #3ns;
      check_sample(cycle);
      if (cycle % 1000 == 999) $display("scan_shift: %0d of %0d cycles", cycle + 1, CYCLES);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && early[chain] == 0 && checked[chain] == STREAM_LENGTH) begin
        $display("scan_shift: chain %0d length %0d PASS (%0d bits)", chain, CHAIN_LENGTH[chain], checked[chain]);
      end else begin
        failed++;
        $display("scan_shift: chain %0d length %0d FAIL: %0d of %0d bits wrong (%0d inverted, first at cycle %0d), %0d known before the length",
                 chain, CHAIN_LENGTH[chain], mismatches[chain], checked[chain], inverted[chain],
                 first_mismatch[chain], early[chain]);
      end
    end

    if (failed == 0) begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end else begin
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
      $display("scan_shift: FAIL");
    end
    $finish;
  end

endmodule
