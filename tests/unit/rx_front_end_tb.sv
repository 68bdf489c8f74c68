// Receive front end unit test

`timescale 1ns / 1fs

module rx_front_end_tb;

  import link_pkg::*;

  localparam int STREAM_BLOCKS = 6000;
  localparam int PREFIX_WORDS = 40;

  // Clocks and resets
  logic       clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic       test_reset = 1'b1;
  logic       reset = 1'b1;
  logic [3:0] lane_reset;
  logic [3:0][31:0] lane_data = '0;

  real lane_half [4];
  real lane_phase [4];
  bit  lane_run = 1'b0;
  longint cycle = 0;

  // Device outputs
  logic         rxb_valid;
  logic [127:0] rxb_data;
  logic         rxb_block_start;
  logic         rxb_block_end;
  logic         rxb_sds;
  logic         rxb_error;
  logic         rxb_aligned;
  logic [3:0]   overflow_record;
  logic [3:0]   underflow_record;
  logic         buffer_retrain;

  // Tap the buffer error nets, which keep their names inside the front end
  logic [3:0]   eb_overflow;
  logic [3:0]   eb_underflow;

  assign eb_overflow = dut.eb_overflow;
  assign eb_underflow = dut.eb_underflow;

  // Drive the watermark settings as the registers would
  logic [3:0][4:0] add_setting = {4{EB_ADD_WATERMARK}};
  logic [3:0][4:0] drop_setting = {4{EB_DROP_WATERMARK}};

  // Link state as link control registers it
  logic link_l0 = 1'b1;

  rx_front_end dut (
    .clk(clk),
    .reset(reset),
    .lane_clk(lane_clk),
    .lane_reset(lane_reset),
    .lane_data(lane_data),
    .add_setting(add_setting),
    .drop_setting(drop_setting),
    .link_l0(link_l0),
    .rxb_valid(rxb_valid),
    .rxb_data(rxb_data),
    .rxb_block_start(rxb_block_start),
    .rxb_block_end(rxb_block_end),
    .rxb_sds(rxb_sds),
    .rxb_error(rxb_error),
    .rxb_aligned(rxb_aligned),
    .overflow_record(overflow_record),
    .underflow_record(underflow_record),
    .buffer_retrain(buffer_retrain)
  );

  // Lane streams and the beats expected from them
  bit [31:0]  lane_words [4][$];
  int         word_position [4];
  longint     word_sampled [4][$];
  bit [127:0] expected_beat [$];
  bit         expected_start [$];
  int         expected_last_word [4][$];
  int         restart_beat;

  // Recovery scenario: TS1 ordered sets on the old grid ahead of the restart gap, and the
  // words where the sets and the restart EIEOS begin on each lane
  int         recovery_blocks = 0;
  int         segment_eieos;
  int         recovery_word [4];
  int         entry_word [4];

  // Results of one scenario
  int     beats_seen;
  int     beat_mismatches;
  int     errors_seen;
  int     overflows_seen;
  int     underflows_seen;
  int     sds_seen;
  int     failures = 0;
  int     unknowns_seen;
  bit     clocks_from_reset = 1'b0;
  int     latency_first_min;
  int     latency_first_max;
  int     latency_other_min;
  int     latency_other_max;
  int     fill_low [4];
  int     fill_high [4];
  int     group_fill_low;
  int     group_fill_high;
  int     skp_adds;
  int     skp_drops;
  longint aligned_cycle;
  int     overflow_records;
  int     underflow_records;
  int     retrain_requests;
  int     record_mismatches;
  int     retrain_mismatches;
  int     hold_timeouts;
  int     wait_overflows;
  int     records_at_request;
  int     copy_mismatches;
  int     copy_loads;
  int     early_loads;

  // Watermarks of the scenario, the same on every lane, and a change of lane 2 during the run
  logic [4:0] scenario_add = EB_ADD_WATERMARK;
  logic [4:0] scenario_drop = EB_DROP_WATERMARK;
  int         change_cycle = -1;
  int         late_lane = -1;

  // Lane whose EIEOS blocks carry sync header 11b, so that it finds no block alignment
  int         lost_lane = -1;

  // Core clock, 1 ns
  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset <= test_reset;
  end

  // Lane clocks start at a chosen phase after a core edge
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always begin
      if (!lane_run) begin
        lane_clk[lane] = 1'b0;
        @(posedge lane_run);
        #(lane_phase[lane]);
      end else begin
        lane_clk[lane] = 1'b1;
        #(lane_half[lane]);
        lane_clk[lane] = 1'b0;
        #(lane_half[lane]);
      end
    end

    // Assert the lane reset at once and release it after two lane edges
    logic reset_meta;
    logic reset_held;

    always @(posedge lane_clk[lane] or posedge test_reset) begin
      if (test_reset) begin
        reset_meta <= 1'b1;
        reset_held <= 1'b1;
      end else begin
        reset_meta <= 1'b0;
        reset_held <= reset_meta;
      end
    end

    assign lane_reset[lane] = reset_held;

    // Drive the next lane word after each edge, to be sampled at the following edge
    always @(posedge lane_clk[lane]) begin
      word_sampled[lane].push_back(cycle);
      #0.05;
      if (word_position[lane] < lane_words[lane].size()) begin
        lane_data[lane] = lane_words[lane][word_position[lane]];
      end else begin
        lane_data[lane] = '0;
      end
      word_position[lane]++;
    end
  end

  // Transmit LFSR per contract, one bit at a time
  function automatic bit [22:0] lfsr_step(input bit [22:0] state);
    return {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
  endfunction

  // Build the four lane streams, with EIEOS, SDS, then data and a SKP every interval
  task automatic build_streams(input int prefix_bits [4], input int skp_interval,
                               input int flip_block, input int flip_lane, input int restart_block,
                               input int restart_gap_bits);
    bit         bits [4][$];
    bit [22:0]  lfsr [4];
    bit [127:0] beats [4];
    bit [31:0]  word;
    bit [1:0]   header;
    int         kind;
    int         data_blocks;
    int         segment_start;

    for (int lane = 0; lane < 4; lane++) begin
      lane_words[lane].delete();
      expected_last_word[lane].delete();
      lfsr[lane] = SCRAMBLER_SEED[lane];
      for (int index = 0; index < prefix_bits[lane]; index++) begin
        bits[lane].push_back(1'b0);
      end
    end
    expected_beat.delete();
    expected_start.delete();
    data_blocks = 0;
    segment_start = 0;
    segment_eieos = 2;
    restart_beat = -1;

    for (int block = 0; block < STREAM_BLOCKS; block++) begin
      // Stop the stream for a while, then start again with EIEOS and SDS
      if (block == restart_block) begin
        recovery_sets(bits);
        for (int lane = 0; lane < 4; lane++) begin
          for (int index = 0; index < restart_gap_bits; index++) begin
            bits[lane].push_back(1'b0);
          end
          entry_word[lane] = bits[lane].size() / 32;
        end
        segment_start = block;
        segment_eieos = (recovery_blocks > 0) ? 1 : 2;
        restart_beat = expected_beat.size();
      end

      // 0 EIEOS, 1 SDS, 2 SKP, 3 data
      if (block - segment_start < segment_eieos) begin
        kind = 0;
      end else if (block - segment_start == segment_eieos) begin
        kind = 1;
      end else if (((block - segment_start - segment_eieos - 1) % skp_interval) == skp_interval - 1) begin
        kind = 2;
      end else begin
        kind = 3;
      end
      if (kind == 3) begin
        for (int beat = 0; beat < 4; beat++) begin
          beats[beat] = {$urandom, $urandom, $urandom, $urandom};
          expected_beat.push_back(beats[beat]);
          expected_start.push_back(beat == 0);
        end
        data_blocks++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        header = (kind == 3) ? 2'b10 : 2'b01;
        if (((block == flip_block) && (lane == flip_lane)) || ((kind == 0) && (lane == lost_lane))) begin
          header[1] = ~header[1];
        end
        bits[lane].push_back(header[0]);
        bits[lane].push_back(header[1]);
        for (int index = 0; index < 4; index++) begin
          case (kind)
            0: word = WORD_EIEOS;
            1: word = (index == 0) ? WORD_SDS_FIRST : WORD_SDS;
            2: word = (index == 3) ? WORD_SKP_END : WORD_SKP;
            default: begin
              for (int byte_index = 0; byte_index < 4; byte_index++) begin
                word[8 * byte_index +: 8] = beats[index][8 * (4 * byte_index + lane) +: 8];
              end
            end
          endcase
          for (int bit_index = 0; bit_index < 32; bit_index++) begin
            if (kind == 3) begin
              bits[lane].push_back(word[bit_index] ^ lfsr[lane][22]);
              lfsr[lane] = lfsr_step(lfsr[lane]);
            end else begin
              bits[lane].push_back(word[bit_index]);
            end
          end
          if (kind == 3) begin
            expected_last_word[lane].push_back((bits[lane].size() - 1) / 32);
          end
        end
        if (kind == 0) begin
          lfsr[lane] = SCRAMBLER_SEED[lane];
        end
      end
    end

    // Pack bits into lane words, bit 0 first on the wire
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index + 32 <= bits[lane].size(); index += 32) begin
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          word[bit_index] = bits[lane][index + bit_index];
        end
        lane_words[lane].push_back(word);
      end
    end
  endtask

  // Append TS1 ordered sets (identifier 1Eh in byte 0, other bytes random) to every lane
  task automatic recovery_sets(ref bit bits [4][$]);
    bit [127:0] payload;
    for (int lane = 0; lane < 4; lane++) begin
      recovery_word[lane] = bits[lane].size() / 32 + 1;
      for (int block = 0; block < recovery_blocks; block++) begin
        payload = {$urandom, $urandom, $urandom, $urandom};
        payload[7:0] = 8'h1E;
        bits[lane].push_back(SYNC_ORDERED_SET[0]);
        bits[lane].push_back(SYNC_ORDERED_SET[1]);
        for (int bit_index = 0; bit_index < 128; bit_index++) begin
          bits[lane].push_back(payload[bit_index]);
        end
      end
    end
  endtask

  // Take the link out of L0 once the first lane carries ordered sets, and back into L0 two edges
  // after the first edge at which any lane carries the restart EIEOS, as link control's register
  // does when link_state changes at the subsystem's port in that cycle
  task automatic recovery_link_state();
    bit started;
    started = 1'b0;
    while (!started) begin
      @(posedge clk);
      for (int lane = 0; lane < 4; lane++) started |= word_position[lane] > recovery_word[lane];
    end
    link_l0 <= 1'b0;
    started = 1'b0;
    while (!started) begin
      @(posedge clk);
      for (int lane = 0; lane < 4; lane++) started |= word_position[lane] > entry_word[lane];
    end
    repeat (2) @(posedge clk);
    link_l0 <= 1'b1;
  endtask

  // Check every beat against the expected data blocks, and count the latency from the latest lane
  always @(negedge clk) begin
    int latency;
    int lane_latency;
    if (!reset && lane_run) begin
      if (rxb_valid && ((errors_seen == 0) || (sds_seen == 2))) begin
        if (beats_seen >= expected_beat.size()) begin
          beat_mismatches++;
        end else begin
          if ((rxb_data !== expected_beat[beats_seen]) || (rxb_block_start !== expected_start[beats_seen]) ||
              (rxb_block_end !== ((beats_seen % 4) == 3))) begin
            if (beat_mismatches < 5) begin
              $display("  beat %0d differs at cycle %0d: got %h expected %h", beats_seen, cycle, rxb_data,
                       expected_beat[beats_seen]);
            end
            beat_mismatches++;
          end
          latency = 1000;
          for (int lane = 0; lane < 4; lane++) begin
            lane_latency = int'(cycle - 1 - word_sampled[lane][expected_last_word[lane][beats_seen] + 1]);
            if (lane_latency < latency) begin
              latency = lane_latency;
            end
          end
          if (expected_start[beats_seen]) begin
            latency_first_min = (latency < latency_first_min) ? latency : latency_first_min;
            latency_first_max = (latency > latency_first_max) ? latency : latency_first_max;
          end else begin
            latency_other_min = (latency < latency_other_min) ? latency : latency_other_min;
            latency_other_max = (latency > latency_other_max) ? latency : latency_other_max;
          end
        end
        beats_seen++;
      end
      if (rxb_error) begin
        errors_seen++;
      end
      if ($isunknown({rxb_valid, rxb_block_start, rxb_block_end, rxb_sds, rxb_error, rxb_aligned, eb_overflow,
                      eb_underflow, overflow_record, underflow_record, buffer_retrain})) begin
        unknowns_seen++;
      end
      if (rxb_sds) begin
        sds_seen++;
        if ((sds_seen == 1) && (beats_seen != 0)) begin
          beat_mismatches++;
        end
        if (sds_seen == 2) begin
          beats_seen = restart_beat;
        end
      end
      overflows_seen += $countones(eb_overflow);
      underflows_seen += $countones(eb_underflow);
    end
  end

  // Model the error records, the retrain request and the watermark copy from the values before each
  // edge, with the overflows of lanes held only by the wait for the other lanes left out. From
  // reset or L0 entry up to the first SDS pulse, every deskew fault asks for the retrain in the
  // next cycle, and the buffer errors there do not ask through their records.
  logic [3:0]      overflow_before [6];
  logic [3:0]      underflow_before [6];
  logic            error_unaligned = 1'b0;
  logic            before_sds = 1'b1;
  logic            entry_fault = 1'b0;
  logic [3:0][4:0] add_copy;
  logic [3:0][4:0] drop_copy;

  always @(posedge clk) begin
    for (int age = 5; age > 0; age--) begin
      overflow_before[age] <= overflow_before[age - 1];
      underflow_before[age] <= underflow_before[age - 1];
    end
    overflow_before[0] <= reset ? 4'd0 : eb_overflow & ~dut.u_deskew.wait_overflow;
    underflow_before[0] <= reset ? 4'd0 : eb_underflow;
    if (reset) begin
      error_unaligned <= 1'b0;
      before_sds <= 1'b1;
      entry_fault <= 1'b0;
      add_copy <= {4{EB_ADD_WATERMARK}};
      drop_copy <= {4{EB_DROP_WATERMARK}};
    end else begin
      if ((|eb_overflow) || (|eb_underflow)) error_unaligned <= !rxb_aligned && !before_sds;
      entry_fault <= dut.u_deskew.fault && before_sds && !rxb_sds;
      if (!link_l0) before_sds <= 1'b1;
      else if (rxb_sds) before_sds <= 1'b0;
      if (rxb_block_start || !rxb_aligned) begin
        add_copy <= add_setting;
        drop_copy <= drop_setting;
      end
    end
  end

  // Check that an overflow is recorded in the next cycle, and an underflow 6 cycles after it or never
  always @(negedge clk) begin
    if (!reset && lane_run) begin
      overflow_records += $countones(overflow_record);
      underflow_records += $countones(underflow_record);
      if (overflow_record !== overflow_before[0] || (underflow_record & ~underflow_before[5]) != 4'd0) begin
        if (record_mismatches < 5) begin
          $display("  records %b %b at cycle %0d, errors %b and %b before", overflow_record, underflow_record, cycle,
                   overflow_before[0], underflow_before[5]);
        end
        record_mismatches++;
      end
      if (buffer_retrain) begin
        if (retrain_requests == 0) records_at_request = overflow_records + underflow_records;
        retrain_requests++;
      end
      if (buffer_retrain !== ((((|overflow_record) || (|underflow_record)) && error_unaligned) || entry_fault)) retrain_mismatches++;
    end
    if (dut.u_watermarks.add_watermark !== add_copy || dut.u_watermarks.drop_watermark !== drop_copy) begin
      if (copy_mismatches < 5) begin
        $display("  watermark copy %p %p at cycle %0d, expected %p %p", dut.u_watermarks.add_watermark,
                 dut.u_watermarks.drop_watermark, cycle, add_copy, drop_copy);
      end
      copy_mismatches++;
    end
  end

  // Track the fill of each buffer once the lanes are deskewed
  always @(posedge clk) begin
    int fill [4];
    int lowest;
    fill[0] = int'(dut.u_elastic_buffer_lane0.fill);
    fill[1] = int'(dut.u_elastic_buffer_lane1.fill);
    fill[2] = int'(dut.u_elastic_buffer_lane2.fill);
    fill[3] = int'(dut.u_elastic_buffer_lane3.fill);
    if (rxb_aligned && (cycle > aligned_cycle + 200)) begin
      lowest = 64;
      for (int lane = 0; lane < 4; lane++) begin
        fill_low[lane] = (fill[lane] < fill_low[lane]) ? fill[lane] : fill_low[lane];
        fill_high[lane] = (fill[lane] > fill_high[lane]) ? fill[lane] : fill_high[lane];
        lowest = (fill[lane] < lowest) ? fill[lane] : lowest;
      end
      group_fill_low = (lowest < group_fill_low) ? lowest : group_fill_low;
      group_fill_high = (lowest > group_fill_high) ? lowest : group_fill_high;
    end
    if (rxb_aligned && (aligned_cycle == 0)) begin
      aligned_cycle = cycle;
    end
    if (dut.u_deskew.add_now) begin
      skp_adds++;
    end

    // Causes of deskew faults up to the first retrain request
    if (retrain_requests == 0) begin
      if (dut.u_deskew.hold_timeout && !dut.u_deskew.fault_held) begin
        hold_timeouts++;
      end
      wait_overflows += $countones(eb_overflow & dut.u_deskew.wait_overflow);
    end
    if (|(dut.u_deskew.read_skip & dut.u_deskew.read_request)) begin
      skp_drops++;
    end
  end

  // Run one scenario from reset
  // Expected outcome of a scenario
  typedef enum {CLEAN, HEADER_ERROR, OVERFLOW, UNDERFLOW, RESTART, SHIFT, EARLY_OVERFLOW, RECOVERY, LOST_EIEOS,
                LATE_LANE} outcome_t;

  // A negative offset or phase is drawn at random for each lane
  task automatic run_scenario(input string name, input real period, input int skew_words,
                              input int bit_offset, input real phase, input int skp_interval,
                              input int cycles, input outcome_t outcome);
    int prefix_bits [4];
    int expected_beats;
    bit scenario_failed;

    $display("scenario %s: lane period %0.6f ns, phase %0.2f ns, bit offset %0d, skew up to %0d words, SKP every %0d blocks",
             name, period, phase, bit_offset, skew_words, skp_interval);
    test_reset = 1'b1;
    lane_run = 1'b0;
    repeat (10) @(posedge clk);

    for (int lane = 0; lane < 4; lane++) begin
      prefix_bits[lane] = 32 * PREFIX_WORDS + ((bit_offset < 0) ? $urandom_range(0, 31) : bit_offset) +
                          32 * ((late_lane < 0) ? $urandom_range(0, skew_words) : ((lane == late_lane) ? skew_words : 0));
      lane_half[lane] = period / 2.0;
      lane_phase[lane] = (phase < 0.0) ? 0.05 + 0.9 * ($urandom_range(0, 1000) / 1000.0) : phase;
      word_position[lane] = 0;
      word_sampled[lane].delete();
    end
    recovery_blocks = (outcome == RECOVERY) ? 12 : 0;
    build_streams(prefix_bits, skp_interval, (outcome == HEADER_ERROR) ? 300 : -1, 1,
                  ((outcome == RESTART) || (outcome == SHIFT) || (outcome == RECOVERY)) ? 200 : -1,
                  (outcome == SHIFT) ? 5 : (outcome == RECOVERY) ? 13 : 64 * 32);

    add_setting = {4{scenario_add}};
    drop_setting = {4{scenario_drop}};
    overflow_records = 0;
    underflow_records = 0;
    retrain_requests = 0;
    record_mismatches = 0;
    retrain_mismatches = 0;
    hold_timeouts = 0;
    wait_overflows = 0;
    records_at_request = 0;
    copy_mismatches = 0;
    copy_loads = 0;
    early_loads = 0;
    beats_seen = 0;
    beat_mismatches = 0;
    errors_seen = 0;
    unknowns_seen = 0;
    overflows_seen = 0;
    underflows_seen = 0;
    sds_seen = 0;
    latency_first_min = 1000;
    latency_first_max = -1000;
    latency_other_min = 1000;
    latency_other_max = -1000;
    group_fill_low = 64;
    group_fill_high = -1;
    skp_adds = 0;
    skp_drops = 0;
    aligned_cycle = 0;
    for (int lane = 0; lane < 4; lane++) begin
      fill_low[lane] = 64;
      fill_high[lane] = -1;
    end

    // Start the lane clocks before the reset ends, or with it
    if (!clocks_from_reset) begin
      lane_run = 1'b1;
      repeat (8) @(posedge clk);
    end
    test_reset = 1'b0;
    lane_run = 1'b1;
    if (outcome == RECOVERY) begin
      fork
        recovery_link_state();
      join_none
    end
    if (change_cycle > 0) begin
      repeat (change_cycle) @(posedge clk);
      @(negedge clk);
      add_setting[2] = 5'd9;
      drop_setting[2] = 5'd12;
      // The copy holds the old pair until the next block start
      while (!rxb_block_start) begin
        if (dut.u_watermarks.add_watermark[2] !== scenario_add) early_loads++;
        @(negedge clk);
      end
      @(negedge clk);
      if (dut.u_watermarks.add_watermark[2] === 5'd9 && dut.u_watermarks.drop_watermark[2] === 5'd12) copy_loads++;
      repeat (cycles - change_cycle) @(posedge clk);
    end else begin
      repeat (cycles) @(posedge clk);
    end

    expected_beats = (cycles - 200) * 3 / 4;
    scenario_failed = 1'b0;
    $display("  beats %0d, mismatches %0d, errors %0d (overflow %0d, underflow %0d), SDS %0d, SKP words added %0d, dropped %0d",
             beats_seen, beat_mismatches, errors_seen, overflows_seen, underflows_seen, sds_seen, skp_adds,
             skp_drops);
    $display("  latency F: first word of a block %0d..%0d, other words %0d..%0d cycles", latency_first_min,
             latency_first_max, latency_other_min, latency_other_max);
    $display("  fill of the latest lane %0d..%0d, per lane %0d..%0d %0d..%0d %0d..%0d %0d..%0d",
             group_fill_low, group_fill_high, fill_low[0], fill_high[0], fill_low[1], fill_high[1],
             fill_low[2], fill_high[2], fill_low[3], fill_high[3]);
    $display("  watermarks ADD %0d DROP %0d, records overflow %0d underflow %0d, retrain requests %0d",
             scenario_add, scenario_drop, overflow_records, underflow_records, retrain_requests);
    $display("  before the first retrain request: hold timeouts %0d, overflows of held lanes %0d, records %0d",
             hold_timeouts, wait_overflows, records_at_request);
    case (outcome)
      CLEAN: begin
        if (errors_seen != 0) begin
          $display("  FAIL: rxb_error seen");
          scenario_failed = 1'b1;
        end
        if (beats_seen < expected_beats) begin
          $display("  FAIL: %0d beats, expected at least %0d", beats_seen, expected_beats);
          scenario_failed = 1'b1;
        end
        if ((group_fill_low < int'(scenario_add) - 2) || (group_fill_high > int'(scenario_drop) + 2)) begin
          $display("  FAIL: fill more than 2 words outside the watermarks");
          scenario_failed = 1'b1;
        end
        if ((overflow_records != 0) || (underflow_records != 0) || (retrain_requests != 0)) begin
          $display("  FAIL: buffer error recorded, or retrain requested, in a clean stream");
          scenario_failed = 1'b1;
        end
      end
      HEADER_ERROR: begin
        if ((errors_seen == 0) || (beats_seen < 4 * 250)) begin
          $display("  FAIL: no rxb_error after the flipped sync header, or too few beats before it");
          scenario_failed = 1'b1;
        end
      end
      OVERFLOW: begin
        if ((overflows_seen == 0) || (underflows_seen != 0) || (errors_seen == 0)) begin
          $display("  FAIL: overflow not reported, or underflow reported");
          scenario_failed = 1'b1;
        end
        if ((overflow_records == 0) || (underflow_records != 0)) begin
          $display("  FAIL: overflow not recorded, or underflow recorded");
          scenario_failed = 1'b1;
        end
      end
      UNDERFLOW: begin
        if ((underflows_seen <= overflows_seen) || (errors_seen == 0)) begin
          $display("  FAIL: underflow not reported");
          scenario_failed = 1'b1;
        end
        if (underflow_records == 0) begin
          $display("  FAIL: underflow of a running stream not recorded");
          scenario_failed = 1'b1;
        end
      end
      SHIFT: begin
        if ((errors_seen == 0) || (beats_seen < expected_beats)) begin
          $display("  FAIL: the moved block boundary was not reported, or the stream was lost");
          scenario_failed = 1'b1;
        end
      end
      EARLY_OVERFLOW: begin
        if ((overflow_records == 0) || (underflow_records != 0) || (retrain_requests == 0)) begin
          $display("  FAIL: overflow before deskew not recorded, or no retrain requested");
          scenario_failed = 1'b1;
        end
      end
      LOST_EIEOS, LATE_LANE: begin
        if (retrain_requests == 0) begin
          $display("  FAIL: the lanes never deskewed and no retrain was requested");
          scenario_failed = 1'b1;
        end
        if ((records_at_request != 0) || ((outcome == LOST_EIEOS) && ((overflow_records != 0) || (underflow_records != 0)))) begin
          $display("  FAIL: the wait for the missing lane left a buffer error record");
          scenario_failed = 1'b1;
        end
        if (((outcome == LOST_EIEOS) && (wait_overflows == 0)) || ((outcome == LATE_LANE) && (hold_timeouts == 0))) begin
          $display("  FAIL: the wait did not end as the scenario intends");
          scenario_failed = 1'b1;
        end
      end
      RECOVERY: begin
        if ((errors_seen != 0) || (beats_seen < expected_beats)) begin
          $display("  FAIL: the stream after L0 entry was not received, or rxb_error was seen");
          scenario_failed = 1'b1;
        end
        if ((overflow_records != 0) || (underflow_records != 0) || (retrain_requests != 0)) begin
          $display("  FAIL: the ordered sets out of L0 left a buffer error record or a retrain request");
          scenario_failed = 1'b1;
        end
      end
      default: begin
        if ((errors_seen == 0) || (beats_seen < expected_beats) || (latency_other_max != latency_other_min)) begin
          $display("  FAIL: the restarted stream was not received with the same latency");
          scenario_failed = 1'b1;
        end
        if ((outcome == RESTART) && ((underflow_records != 0) || (overflow_records != 0))) begin
          $display("  FAIL: the stopped stream left a buffer error record");
          scenario_failed = 1'b1;
        end
      end
    endcase
    if (record_mismatches != 0) begin
      $display("  FAIL: %0d cycles with a record that no buffer error explains", record_mismatches);
      scenario_failed = 1'b1;
    end
    if (retrain_mismatches != 0) begin
      $display("  FAIL: retrain request in %0d cycles differs from the records of errors before deskew",
               retrain_mismatches);
      scenario_failed = 1'b1;
    end
    if (copy_mismatches != 0) begin
      $display("  FAIL: watermark copy differs from the settings loaded at block starts in %0d cycles", copy_mismatches);
      scenario_failed = 1'b1;
    end
    if ((change_cycle > 0) && ((copy_loads != 1) || (early_loads != 0))) begin
      $display("  FAIL: lane 2's new pair did not wait for the next block start");
      scenario_failed = 1'b1;
    end
    if (unknowns_seen != 0) begin
      $display("  FAIL: unknown value on a control output in %0d cycles", unknowns_seen);
      scenario_failed = 1'b1;
    end
    if (beat_mismatches != 0) begin
      $display("  FAIL: beats differ from the data blocks sent");
      scenario_failed = 1'b1;
    end
    if ((outcome == LOST_EIEOS) || (outcome == LATE_LANE)) begin
      if (sds_seen != 0) begin
        $display("  FAIL: %0d SDS pulses, expected none", sds_seen);
        scenario_failed = 1'b1;
      end
    end else if ((outcome != EARLY_OVERFLOW) && (sds_seen != (((outcome == RESTART) || (outcome == SHIFT) || (outcome == RECOVERY)) ? 2 : 1))) begin
      $display("  FAIL: %0d SDS pulses", sds_seen);
      scenario_failed = 1'b1;
    end
    if (scenario_failed) begin
      failures++;
    end
  endtask

  real sweep_phase [5] = '{0.05, 0.25, 0.5, 0.75, 0.95};
  int  sweep_offset [5] = '{31, 2, 7, 17, 1};

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    run_scenario("nominal", 1.0, 0, 0, 0.25, SKP_INTERVAL_BLOCKS, 6000, CLEAN);
    clocks_from_reset = 1'b1;
    run_scenario("stopped", 1.0, 0, 0, 0.25, SKP_INTERVAL_BLOCKS, 1500, CLEAN);
    clocks_from_reset = 1'b0;
    if ($test$plusargs("sweep")) begin
      foreach (sweep_phase[index]) begin
        run_scenario("phase", 1.0, 0, 0, sweep_phase[index], SKP_INTERVAL_BLOCKS, 1500, CLEAN);
      end
      foreach (sweep_offset[index]) begin
        run_scenario("offset", 1.0, 0, sweep_offset[index], 0.25, SKP_INTERVAL_BLOCKS, 1500, CLEAN);
      end
    end
    run_scenario("fast", 1.0 / 1.0056, MAX_LANE_SKEW, -1, -1.0, SKP_MAX_BLOCKS, 20000, CLEAN);
    run_scenario("slow", 1.0 / 0.9944, MAX_LANE_SKEW, -1, -1.0, SKP_MAX_BLOCKS, 20000, CLEAN);
    run_scenario("header", 1.0, 4, -1, -1.0, SKP_INTERVAL_BLOCKS, 2000, HEADER_ERROR);
    run_scenario("restart", 1.0, 4, 0, 0.25, SKP_INTERVAL_BLOCKS, 4000, RESTART);
    run_scenario("shift", 1.0, 4, -1, -1.0, SKP_INTERVAL_BLOCKS, 4000, SHIFT);
    run_scenario("overflow", 0.95, 2, -1, -1.0, SKP_MAX_BLOCKS, 3000, OVERFLOW);
    run_scenario("underflow", 1.05, 2, -1, -1.0, SKP_MAX_BLOCKS, 3000, UNDERFLOW);

    // Ordered sets out of L0, then one EIEOS on a new offset from the first L0 cycle
    foreach (sweep_phase[index]) begin
      run_scenario("recovery", 1.0, MAX_LANE_SKEW, -1, sweep_phase[index], SKP_INTERVAL_BLOCKS, 3000, RECOVERY);
    end

    // Programmed watermarks, and a new pair on lane 2 in a running stream
    scenario_drop = 5'd12;
    run_scenario("fast, DROP 12", 1.0 / 1.0056, MAX_LANE_SKEW, -1, -1.0, SKP_MAX_BLOCKS, 20000, CLEAN);
    scenario_drop = EB_DROP_WATERMARK;
    scenario_add = 5'd10;
    run_scenario("slow, ADD 10", 1.0 / 0.9944, MAX_LANE_SKEW, -1, -1.0, SKP_MAX_BLOCKS, 20000, CLEAN);
    scenario_add = EB_ADD_WATERMARK;
    change_cycle = 3000;
    run_scenario("new pair", 1.0, 0, 0, 0.25, SKP_INTERVAL_BLOCKS, 6000, CLEAN);
    change_cycle = -1;

    // Lanes 0 to 2 at twice the rate overflow while they wait for lane 3 at the SDS
    late_lane = 3;
    run_scenario("early overflow", 0.5, 8, -1, -1.0, SKP_INTERVAL_BLOCKS, 1000, EARLY_OVERFLOW);

    // A lane that never aligns, so that the others overflow while they wait at the SDS, and a lane
    // 24 words late with slow lanes, so that the hold times out first
    late_lane = -1;
    lost_lane = $urandom_range(0, 3);
    run_scenario($sformatf("lost EIEOS, lane %0d", lost_lane), 1.0, 0, -1, -1.0, SKP_INTERVAL_BLOCKS, 1000, LOST_EIEOS);
    lost_lane = -1;
    late_lane = $urandom_range(0, 3);
    run_scenario($sformatf("late lane %0d", late_lane), 1.15, 24, -1, -1.0, SKP_INTERVAL_BLOCKS, 1000, LATE_LANE);
    late_lane = -1;
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
