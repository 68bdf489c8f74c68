// Transmit TLP path testbench

module replay_buffer_tb;

  import link_pkg::*;

  localparam int DEPTH = REPLAY_INDEX_DEPTH;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         dl_reset = 1'b0;
  logic         dl_active = 1'b1;

  logic         tx_tlp_valid = 1'b0;
  logic         tx_tlp_ready;
  logic [127:0] tx_tlp_data = '0;
  logic         tx_tlp_sop = 1'b0;
  logic         tx_tlp_eop = 1'b0;
  logic [1:0]   tx_tlp_eop_dword = 2'd0;

  logic [9:0]             lines_free;
  logic [COUNT_WIDTH-1:0] entries_free;
  logic                   alloc_valid;
  logic [4:0]             alloc_lines;
  logic                   beat_valid;
  logic [127:0]           beat_data;
  logic                   beat_sop;
  logic                   beat_eop;
  logic [10:0]            beat_tlp_dwords;
  logic                   line_valid;
  logic [127:0]           line_data;
  logic                   line_first;
  logic                   line_last;
  logic [1:0]             line_last_dwords;
  logic                   entry_valid;
  logic [11:0]            entry_seq;
  logic [4:0]             entry_lines;
  logic [1:0]             entry_last_dwords;
  logic                   crc_line_valid;
  logic [127:0]           crc_line_data;

  logic         dllp_ack_valid = 1'b0;
  logic         dllp_nak_valid = 1'b0;
  logic [11:0]  dllp_ack_seq = '0;
  logic [15:0]  replay_timer_limit = 16'(REPLAY_TIMER_LIMIT);

  logic         tlp_line_valid;
  logic         tlp_line_ready = 1'b0;
  logic [127:0] tlp_line_data;
  logic         tlp_line_first;
  logic         tlp_line_last;
  logic [1:0]   tlp_line_last_dwords;
  logic         tlp_line_replay;
  logic         replay_pending;
  logic         replay_active;
  logic         replay_started;
  logic [1:0]   replay_num;
  logic         link_retrain_request;

  int   errors = 0;
  int   cycle = 0;
  logic finished = 1'b0;

  tx_tlp_input u_input (
    .clk(clk),
    .reset(reset),
    .dl_reset(dl_reset),
    .dl_active(dl_active),
    .tx_tlp_valid(tx_tlp_valid),
    .tx_tlp_ready(tx_tlp_ready),
    .tx_tlp_data(tx_tlp_data),
    .tx_tlp_sop(tx_tlp_sop),
    .tx_tlp_eop(tx_tlp_eop),
    .tx_tlp_sop_dword(2'd0),
    .tx_tlp_eop_dword(tx_tlp_eop_dword),
    .lines_free(lines_free),
    .entries_free(entries_free),
    .replay_pending(replay_pending),
    .replay_active(replay_active),
    .alloc_valid(alloc_valid),
    .alloc_lines(alloc_lines),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_sop(beat_sop),
    .beat_eop(beat_eop),
    .beat_tlp_dwords(beat_tlp_dwords)
  );

  tx_sequencer u_sequencer (
    .clk(clk),
    .reset(reset),
    .dl_reset(dl_reset),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_sop(beat_sop),
    .beat_eop(beat_eop),
    .beat_tlp_dwords(beat_tlp_dwords),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_first(line_first),
    .line_last(line_last),
    .line_last_dwords(line_last_dwords),
    .entry_valid(entry_valid),
    .entry_seq(entry_seq),
    .entry_lines(entry_lines),
    .entry_last_dwords(entry_last_dwords)
  );

  tx_lcrc u_lcrc (
    .clk(clk),
    .reset(reset),
    .dl_reset(dl_reset),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_first(line_first),
    .line_last(line_last),
    .line_last_dwords(line_last_dwords),
    .crc_line_valid(crc_line_valid),
    .crc_line_data(crc_line_data)
  );

  // DLLP receiver ahead of the replay buffer, as in the tile; idle outside step 19
  logic [1:0]       rx_dllp_valid = '0;
  logic [1:0][47:0] rx_dllp = '0;
  logic             merged_ack_valid;
  logic             merged_nak_valid;
  logic [11:0]      merged_ack_seq;

  /* verilator lint_off PINCONNECTEMPTY */
  dllp_receiver u_receiver (
    .clk(clk),
    .reset(reset),
    .rxf_dllp_valid(rx_dllp_valid),
    .rxf_dllp(rx_dllp),
    .dllp_ack_valid(merged_ack_valid),
    .dllp_nak_valid(merged_nak_valid),
    .dllp_ack_seq(merged_ack_seq),
    .dllp_fc_valid(),
    .dllp_fc_kind(),
    .dllp_fc_class(),
    .dllp_fc_header(),
    .dllp_fc_data(),
    .dllp_bad()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  replay_buffer u_buffer (
    .clk(clk),
    .reset(reset),
    .dl_reset(dl_reset),
    .scan_enable(1'b0),
    .alloc_valid(alloc_valid),
    .alloc_lines(alloc_lines),
    .lines_free(lines_free),
    .entries_free(entries_free),
    .entry_valid(entry_valid),
    .entry_seq(entry_seq),
    .entry_lines(entry_lines),
    .entry_last_dwords(entry_last_dwords),
    .crc_line_valid(crc_line_valid),
    .crc_line_data(crc_line_data),
    .dllp_ack_valid(dllp_ack_valid | merged_ack_valid),
    .dllp_nak_valid(dllp_nak_valid | merged_nak_valid),
    .dllp_ack_seq((merged_ack_valid | merged_nak_valid) ? merged_ack_seq : dllp_ack_seq),
    .replay_timer_limit(replay_timer_limit),
    .tlp_line_valid(tlp_line_valid),
    .tlp_line_ready(tlp_line_ready),
    .tlp_line_data(tlp_line_data),
    .tlp_line_first(tlp_line_first),
    .tlp_line_last(tlp_line_last),
    .tlp_line_last_dwords(tlp_line_last_dwords),
    .tlp_line_replay(tlp_line_replay),
    .replay_pending(replay_pending),
    .replay_active(replay_active),
    .replay_started(replay_started),
    .replay_num(replay_num),
    .link_retrain_request(link_retrain_request)
  );

  always #5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Switch core model: TLPs queued as dword lists
  typedef logic [31:0] dword_list_t [$];

  dword_list_t offered [$];
  dword_list_t current;
  dword_list_t sop_tlp;
  dword_list_t framed [4096];
  logic        current_on = 1'b0;
  logic        sop_check = 1'b0;
  logic        abandon = 1'b0;
  int          accepted = 0;
  int          beat_index = 0;
  int          gap_left = 0;
  int          gap_max = 0;
  int          sop_count = 0;
  int          last_sop_cycle = 0;

  function automatic dword_list_t make_tlp(input int data_dwords, input bit four_dword_header, input bit digest);
    dword_list_t tlp;
    logic [31:0] dword0;
    int total;
    dword0 = $urandom();
    dword0[6:5] = {data_dwords != 0, four_dword_header};
    dword0[4:0] = 5'd0;
    dword0[23] = digest;
    dword0[17:16] = 2'(data_dwords >> 8);
    dword0[31:24] = 8'(data_dwords);
    total = (four_dword_header ? 4 : 3) + data_dwords + int'(digest);
    tlp.push_back(dword0);
    for (int index = 1; index < total; index++) tlp.push_back($urandom());
    return tlp;
  endfunction

  // Expected framed TLP: STP, TLP dwords, LCRC
  function automatic dword_list_t frame_tlp(input dword_list_t tlp, input logic [11:0] seq);
    dword_list_t result;
    logic [31:0] crc;
    logic [31:0] stp;
    stp = link_crc_pkg::stp_token(11'(tlp.size() + 2), seq);
    crc = link_crc_pkg::lcrc_dword(link_crc_pkg::LCRC_INIT, stp);
    result.push_back(stp);
    foreach (tlp[index]) begin
      crc = link_crc_pkg::lcrc_dword(crc, tlp[index]);
      result.push_back(tlp[index]);
    end
    result.push_back(link_crc_pkg::lcrc_final(crc));
    return result;
  endfunction

  // Drive the transmit bus from registers, valid held from sop to eop, optional idle cycles between TLPs
  always @(posedge clk) begin
    // Count a TLP once the input stage has kept it; it drops a TLP whose sop it sees with the link layer down
    if (sop_check) begin
      sop_check = 1'b0;
      if (dl_active && !dl_reset) begin
        framed[accepted % 4096] = frame_tlp(sop_tlp, 12'(accepted));
        accepted++;
      end
    end
    if (tx_tlp_valid && tx_tlp_ready) begin
      if (tx_tlp_sop) begin
        sop_tlp = current;
        sop_check = 1'b1;
        sop_count++;
        last_sop_cycle = cycle;
      end
      if (tx_tlp_eop) begin
        current_on = 1'b0;
        gap_left = (gap_max > 0) ? $urandom_range(gap_max) : 0;
      end else begin
        beat_index++;
      end
    end

    // Withdraw a TLP whose sop has not been taken
    if (abandon && current_on && beat_index == 0) current_on = 1'b0;

    if (!current_on && gap_left > 0) begin
      gap_left--;
    end else if (!current_on && offered.size() > 0 && !reset) begin
      current = offered.pop_front();
      current_on = 1'b1;
      beat_index = 0;
    end

    if (current_on) begin
      logic [127:0] beat;
      int beats;
      beats = (current.size() + 3) / 4;
      beat = '0;
      for (int dword_index = 0; dword_index < 4; dword_index++) begin
        if (4 * beat_index + dword_index < current.size()) beat[32*dword_index +: 32] = current[4*beat_index + dword_index];
      end
      tx_tlp_valid <= 1'b1;
      tx_tlp_data <= beat;
      tx_tlp_sop <= (beat_index == 0);
      tx_tlp_eop <= (beat_index == beats - 1);
      tx_tlp_eop_dword <= 2'(current.size() - 1);
    end else begin
      tx_tlp_valid <= 1'b0;
      tx_tlp_sop <= 1'b0;
      tx_tlp_eop <= 1'b0;
    end
  end

  // Bus monitor: ready falls after every cycle that may carry a sop, stays high from the second beat
  // to the eop, and is high between TLPs only with room for a TLP of the maximum size
  localparam int MAX_LINES = (MAX_FRAMED_DWORDS + 3) / 4;

  logic monitor_inside = 1'b0;
  logic monitor_open = 1'b0;
  logic monitor_sop = 1'b0;
  logic monitor_allowed = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      monitor_inside = 1'b0;
      monitor_open = 1'b0;
      monitor_sop = 1'b0;
    end else begin
      if (monitor_open && tx_tlp_ready) fail("ready high in the cycle after a possible sop");
      if (monitor_inside && !monitor_sop && !tx_tlp_ready) fail("ready low inside a TLP after its second cycle");
      if (!monitor_inside && tx_tlp_ready && !monitor_allowed) fail("ready high between TLPs without room or without DL_Active");
      if (lines_free > 10'(REPLAY_LINES) || int'(entries_free) > DEPTH) fail("replay space counted below zero");
      monitor_open = !monitor_inside && tx_tlp_ready;
      monitor_sop = tx_tlp_valid && tx_tlp_ready && tx_tlp_sop && !tx_tlp_eop;
      if (tx_tlp_valid && tx_tlp_ready) begin
        if (tx_tlp_sop) monitor_inside = 1'b1;
        if (tx_tlp_eop) monitor_inside = 1'b0;
      end
    end
    monitor_allowed = dl_active && !dl_reset && !replay_pending && !replay_active
                      && lines_free >= 10'(MAX_LINES) && entries_free != '0;
  end

  // Link partner state, used by the framer model
  logic partner_on = 1'b0;
  int   partner_next_seq = 0;
  int   partner_drop_percent = 0;
  logic partner_nak_owed = 1'b0;
  int   partner_wait = 0;

  // Framer model: collects lines into framed TLPs and checks them
  int          ready_percent = 100;
  dword_list_t receiving;
  int          received_first = 0;
  int          received_replay = 0;
  int          next_first_seq = 0;
  int          lines_taken = 0;
  int          first_line_cycle = 0;
  logic [11:0] last_replay_seq = '0;
  int          replay_first_cycle = -1;
  logic        replay_first_armed = 1'b0;
  logic        in_tlp = 1'b0;

  always @(posedge clk) begin
    if (in_tlp && tlp_line_ready && !tlp_line_valid && !dl_reset) fail("gap inside a TLP on the line stream");
    if (tlp_line_valid && tlp_line_ready) begin
      int used;
      lines_taken++;
      if (tlp_line_first) begin
        if (in_tlp) fail("first line inside a TLP");
        in_tlp = 1'b1;
        receiving.delete();
        if (tlp_line_replay && replay_first_armed) begin
          replay_first_cycle = cycle;
          replay_first_armed = 1'b0;
        end
        if (!tlp_line_replay) first_line_cycle = cycle;
      end else if (!in_tlp) begin
        fail("line outside a TLP");
      end
      used = tlp_line_last ? int'(tlp_line_last_dwords) + 1 : 4;
      for (int index = 0; index < used; index++) receiving.push_back(tlp_line_data[32*index +: 32]);
      if (tlp_line_last) begin
        logic [11:0] seq;
        logic [10:0] length;
        in_tlp = 1'b0;
        seq = {receiving[0][23:20], receiving[0][31:24]};
        length = {receiving[0][14:8], receiving[0][7:4]};
        if (receiving[0][3:0] != 4'hF) fail("no STP in dword 0");
        if (int'(length) != receiving.size()) fail($sformatf("STP length %0d, framed %0d", length, receiving.size()));
        if (receiving != framed[seq]) fail($sformatf("framed TLP seq %0d differs", seq));
        if (partner_on) begin
          if (int'(seq) == partner_next_seq % 4096 && $urandom_range(99) >= partner_drop_percent) begin
            partner_next_seq++;
          end else if (int'(seq) == partner_next_seq % 4096) begin
            partner_nak_owed = 1'b1;
          end
        end
        if (tlp_line_replay) begin
          received_replay++;
          last_replay_seq = seq;
        end else begin
          if (int'(seq) != next_first_seq % 4096) fail($sformatf("first transmission seq %0d, expected %0d", seq, next_first_seq));
          next_first_seq++;
          received_first++;
        end
      end
    end
    if (dl_reset) in_tlp = 1'b0;
    tlp_line_ready <= ($urandom_range(99) < ready_percent);
  end

  // RAM port use
  int ram_writes = 0;
  int ram_reads = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (u_buffer.ram_ce[bank] && u_buffer.ram_we[bank]) ram_writes++;
      if (u_buffer.ram_ce[bank] && !u_buffer.ram_we[bank]) ram_reads++;
    end
  end

  // Link partner for the random step: drops some TLPs and answers with ACK or NAK
  // Without it, an ACK every 16 cycles can be sent for all first transmissions taken
  logic auto_ack = 1'b0;

  always @(posedge clk) begin
    if (auto_ack && !partner_on) begin
      dllp_ack_valid <= (cycle % 16 == 0) && (next_first_seq > 0);
      dllp_ack_seq <= 12'(next_first_seq - 1);
    end
    if (partner_on) begin
      if (partner_wait > 0) begin
        partner_wait--;
        dllp_ack_valid <= 1'b0;
        dllp_nak_valid <= 1'b0;
      end else begin
        partner_wait = $urandom_range(30, 5);
        dllp_ack_valid <= !partner_nak_owed;
        dllp_nak_valid <= partner_nak_owed;
        dllp_ack_seq <= 12'(partner_next_seq - 1);
        partner_nak_owed = 1'b0;
      end
    end
  end

  int   nak_sample_cycle = 0;
  logic pending_at_nak = 1'b0;

  always @(posedge clk) begin
    if (dllp_nak_valid) begin
      nak_sample_cycle = cycle;
      pending_at_nak = replay_pending;
    end
  end

  int replays_seen = 0;
  int retrains_seen = 0;
  int retrain_replay = 0;
  int replay_start_cycle = 0;
  int replay_interval_min = 0;

  always @(posedge clk) begin
    if (replay_started) begin
      if (replays_seen > 0 && (replay_interval_min == 0 || cycle - replay_start_cycle < replay_interval_min)) begin
        replay_interval_min = cycle - replay_start_cycle;
      end
      replays_seen++;
      replay_start_cycle = cycle;
    end
    if (link_retrain_request) begin
      retrains_seen++;
      retrain_replay = replays_seen;
    end
  end

  // Count cycles with the reader at a purged tail entry away from the tail's line
  int stale_at_tail = 0;

  always @(negedge clk) begin
    if (u_buffer.read_at_boundary && !u_buffer.current_valid && u_buffer.read_entry == u_buffer.tail
        && !u_buffer.read_at_tail) stale_at_tail++;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Inputs from the initial block change at the falling edge
  task automatic send_dllp(input bit nak, input int seq);
    @(negedge clk);
    dllp_ack_valid = !nak;
    dllp_nak_valid = nak;
    dllp_ack_seq = 12'(seq);
    @(negedge clk);
    dllp_ack_valid = 1'b0;
    dllp_nak_valid = 1'b0;
  endtask

  task automatic wait_quiet(input int limit);
    int waited = 0;
    while ((offered.size() != 0 || current_on || sop_check || u_buffer.inflight != 0 || u_buffer.read_next_line != u_buffer.write_line
            || replay_active || replay_pending || line_valid || crc_line_valid || beat_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
  endtask

  task automatic check_empty(input string step);
    if (lines_free != 10'(REPLAY_LINES)) fail($sformatf("%s: lines_free %0d", step, lines_free));
    if (int'(entries_free) != DEPTH) fail($sformatf("%s: entries_free %0d", step, entries_free));
  endtask

  task automatic offer_mix(input int count);
    for (int index = 0; index < count; index++) begin
      int data;
      data = $urandom_range(4) == 0 ? 0 : $urandom_range(64);
      offered.push_back(make_tlp(data, 1'($urandom()), 1'($urandom_range(3) == 0)));
    end
  endtask

  function automatic int offers_left();
    return offered.size() + int'(current_on);
  endfunction

  // Keep only a TLP already on the bus
  task automatic drop_offers();
    offered.delete();
  endtask

  task automatic restart();
    @(negedge clk);
    dl_reset = 1'b1;
    @(negedge clk);
    dl_reset = 1'b0;
    accepted = 0;
    next_first_seq = 0;
    wait_cycles(2);
  endtask

  initial begin
    int start_lines;
    int start_cycle;
    int start_reads;
    int start_writes;
    int nak_cycle;
    int gaps;
    int expected_count;
    int random_count;
    int sops;
    int sop_cycle;
    int waited;
    int data_sizes [7] = '{0, 0, 2, 5, 64, 64, 64};
    bit header_sizes [7] = '{0, 1, 1, 1, 0, 1, 1};
    bit digests [7] = '{0, 0, 0, 0, 0, 0, 1};

    wait_cycles(4);
    @(negedge clk);
    reset = 1'b0;
    wait_cycles(4);

    // Mixed sizes, framing and LCRC
    $display("step 1: mixed TLP sizes");
    ready_percent = 100;
    offer_mix(20);
    wait_quiet(5000);
    if (received_first != 20) fail($sformatf("received %0d of 20 TLPs", received_first));
    if (int'(entries_free) != DEPTH - 20) fail($sformatf("entries_free %0d with 20 TLPs held", entries_free));
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    check_empty("after ACK");

    // Mixed sizes with a stalling framer
    $display("step 2: stalling framer, idle cycles between TLPs");
    ready_percent = 60;
    gap_max = 3;
    offer_mix(50);
    while (offers_left() != 0) begin
      wait_cycles(20);
      send_dllp(1'b0, next_first_seq - 1);
    end
    wait_quiet(5000);
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    if (received_first != 70) fail($sformatf("received %0d of 70 TLPs", received_first));
    check_empty("after stalls");
    gap_max = 0;

    // Back-to-back 256-byte TLPs, framer taking a line every cycle
    $display("step 3: throughput with 256-byte TLPs");
    ready_percent = 100;
    for (int index = 0; index < 200; index++) offered.push_back(make_tlp(64, 1'b1, 1'b0));
    wait_cycles(200);
    start_lines = lines_taken;
    start_cycle = cycle;
    start_reads = ram_reads;
    start_writes = ram_writes;
    gaps = 0;
    for (int index = 0; index < 1800; index++) begin
      @(negedge clk);
      if (!(tlp_line_valid && tlp_line_ready)) gaps++;
      dllp_ack_valid = (index % 36 == 0);
      dllp_ack_seq = 12'(next_first_seq - 1);
    end
    @(negedge clk);
    dllp_ack_valid = 1'b0;
    $display("  lines %0d in %0d cycles, line gaps %0d", lines_taken - start_lines, cycle - start_cycle, gaps);
    $display("  RAM bits a cycle: write %0.2f, read %0.2f",
             128.0 * (ram_writes - start_writes) / (cycle - start_cycle),
             128.0 * (ram_reads - start_reads) / (cycle - start_cycle));
    if (gaps != 0) fail("line stream has gaps");
    if (128.0 * (ram_writes - start_writes) / (cycle - start_cycle) < 126.0) fail("write rate under 126 bits a cycle");
    if (128.0 * (ram_reads - start_reads) / (cycle - start_cycle) < 126.0) fail("read rate under 126 bits a cycle");
    drop_offers();
    wait_quiet(2000);
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    check_empty("after throughput");

    // Bus rate by TLP size: one cycle with ready low after every sop
    $display("step 4: bus rate and latency by TLP size");
    auto_ack = 1'b1;
    for (int size = 0; size < 7; size++) begin
      int dwords;
      int beats;
      real rate;
      dwords = (header_sizes[size] ? 4 : 3) + data_sizes[size] + int'(digests[size]);
      beats = (dwords + 3) / 4;
      sops = sop_count;
      for (int index = 0; index < 30; index++) offered.push_back(make_tlp(data_sizes[size], header_sizes[size], digests[size]));
      while (sop_count < sops + 5) @(posedge clk);
      sop_cycle = last_sop_cycle;
      while (sop_count < sops + 30) @(posedge clk);
      rate = real'(last_sop_cycle - sop_cycle) / 25.0;
      $display("  %0d-dword TLPs: %0.2f cycles each", dwords, rate);
      if (rate != real'((beats == 1) ? 2 : beats + 1)) fail($sformatf("%0d-dword TLPs take %0.2f cycles", dwords, rate));
      wait_quiet(2000);
    end
    auto_ack = 1'b0;
    @(negedge clk);
    dllp_ack_valid = 1'b0;
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    check_empty("after rates");

    // Latency from the sop on the bus to the first line taken by the framer, path idle
    for (int size = 0; size < 2; size++) begin
      offered.push_back(make_tlp(size == 0 ? 0 : 64, 1'b1, 1'b0));
      wait_quiet(2000);
      $display("  %0d-beat TLP: sop in cycle %0d, first line in cycle %0d", size == 0 ? 1 : 17, last_sop_cycle, first_line_cycle);
      if (first_line_cycle - last_sop_cycle != ((size == 0) ? 9 : 10)) fail("first line latency changed");
    end
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    check_empty("after latency");

    // Sustained RAM traffic with a framer that stalls
    $display("step 5: RAM conflicts under stalls");
    ready_percent = 85;
    for (int index = 0; index < 120; index++) offered.push_back(make_tlp(64, 1'b1, 1'b0));
    while (offers_left() != 0) begin
      wait_cycles(30);
      send_dllp(1'b0, next_first_seq - 1);
    end
    wait_quiet(5000);
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    check_empty("after stalls");
    ready_percent = 100;

    // NAK timing with the transmitter idle
    $display("step 6: NAK replay timing");
    received_replay = 0;
    for (int index = 0; index < 4; index++) offered.push_back(make_tlp(16 * index, 1'b1, 1'b0));
    wait_quiet(2000);
    replay_first_armed = 1'b1;
    send_dllp(1'b1, accepted - 4);
    wait_quiet(2000);
    nak_cycle = nak_sample_cycle;
    if (!pending_at_nak) fail("replay_pending low in the NAK cycle");
    $display("  NAK in cycle %0d, first replayed line in cycle %0d", nak_cycle, replay_first_cycle);
    if (replay_first_cycle - nak_cycle != 3) fail($sformatf("replay line %0d cycles after NAK, expected 3", replay_first_cycle - nak_cycle));
    if (received_replay != 3) fail($sformatf("replayed %0d TLPs, expected 3", received_replay));
    if (replay_num != 2'd1) fail($sformatf("REPLAY_NUM %0d after one replay", replay_num));
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    check_empty("after NAK");
    if (replay_num != 2'd0) fail("REPLAY_NUM not cleared by ACK");

    // NAK while a TLP is under way at the framer
    $display("step 7: NAK during a TLP");
    received_replay = 0;
    for (int index = 0; index < 6; index++) offered.push_back(make_tlp(64, 1'b1, 1'b0));
    wait_cycles(40);
    send_dllp(1'b1, accepted - 7);
    wait_quiet(3000);
    if (received_replay == 0) fail("no replay after NAK during a TLP");
    $display("  replayed %0d TLPs", received_replay);
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    check_empty("after NAK during TLP");

    // ACK during a replay skips purged entries
    $display("step 8: ACK during replay");
    received_replay = 0;
    replays_seen = 0;
    for (int index = 0; index < 10; index++) offered.push_back(make_tlp(64, 1'b1, 1'b0));
    wait_quiet(3000);
    ready_percent = 20;
    send_dllp(1'b1, accepted - 11);
    wait_cycles(30);
    send_dllp(1'b0, accepted - 3);
    wait_quiet(5000);
    ready_percent = 100;
    $display("  replayed %0d of 10 TLPs, last seq %0d", received_replay, last_replay_seq);
    if (received_replay >= 10 || received_replay < 2) fail("ACK during replay did not cut the replay");
    if (int'(last_replay_seq) != (accepted - 1) % 4096) fail("replay did not reach the last TLP");
    if (replays_seen != 1) fail($sformatf("%0d replays for one NAK", replays_seen));
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    check_empty("after ACK during replay");

    // Replay timer and REPLAY_NUM rollover
    $display("step 9: replay timer and REPLAY_NUM");
    replay_timer_limit = 16'd200;
    replays_seen = 0;
    retrains_seen = 0;
    received_replay = 0;
    for (int index = 0; index < 3; index++) offered.push_back(make_tlp(8, 1'b0, 1'b0));
    start_cycle = cycle;
    while (replays_seen < 4 && cycle - start_cycle < 3000) @(posedge clk);
    if (cycle - start_cycle < 4 * 200) fail("replay timer fired early");
    wait_cycles(2);
    $display("  4 replays after %0d cycles, REPLAY_NUM %0d, retrain pulses %0d", cycle - start_cycle, replay_num, retrains_seen);
    if (replays_seen != 4) fail("replay timer did not fire 4 times");
    if (retrains_seen != 1) fail("no retrain request on the 4th replay");
    if (replay_num != 2'd0) fail("REPLAY_NUM did not roll over");
    wait_quiet(2000);
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    check_empty("after timer");
    replay_timer_limit = 16'(REPLAY_TIMER_LIMIT);

    // Fill the index and the lines, then release
    $display("step 10: full buffer");
    for (int index = 0; index < 40; index++) offered.push_back(make_tlp(64, 1'b1, 1'b1));
    wait_cycles(1500);
    $display("  accepted %0d, lines_free %0d, entries_free %0d, ready %0d", accepted, lines_free, entries_free, tx_tlp_ready);
    if (tx_tlp_ready) fail("ready high with the buffer full");
    if (lines_free >= 10'd18 && entries_free != 0) fail("buffer stopped with room left");
    while (offers_left() != 0) begin
      wait_cycles(50);
      send_dllp(1'b0, next_first_seq - 1);
    end
    wait_quiet(3000);
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    check_empty("after full buffer");

    // Link-layer reset at each cycle after a sop, also while the sop beat is held in the input stage
    $display("step 11: link-layer reset");
    for (int cut = 0; cut < 24; cut++) begin
      sops = sop_count;
      offered.push_back(make_tlp((cut % 3 == 0) ? 0 : 64, 1'b1, 1'b0));
      offered.push_back(make_tlp(2, 1'b1, 1'b0));
      offered.push_back(make_tlp(64, 1'b0, 1'b1));
      while (sop_count == sops) @(posedge clk);
      wait_cycles(cut);
      @(negedge clk);
      dl_active = 1'b0;
      abandon = 1'b1;
      drop_offers();
      restart();
      wait_cycles(30);
      if (current_on) fail("TLP under way not taken to its end after a link-layer reset");
      check_empty($sformatf("after reset %0d cycles after a sop", cut));
      if (tlp_line_valid || beat_valid || line_valid || crc_line_valid) fail("line valid after reset");
      @(negedge clk);
      abandon = 1'b0;
      dl_active = 1'b1;
      wait_cycles(4);
    end
    received_first = 0;
    offer_mix(10);
    expected_count = offered.size();
    wait_quiet(3000);
    if (received_first != expected_count) fail($sformatf("after reset received %0d of %0d", received_first, expected_count));

    // Random traffic against a lossy link partner
    $display("step 12: random traffic with a lossy partner");
    received_first = 0;
    received_replay = 0;
    replays_seen = 0;
    partner_next_seq = accepted;
    partner_drop_percent = 5;
    replay_timer_limit = 16'd400;
    partner_on = 1'b1;
    ready_percent = 70;
    gap_max = 2;
    offer_mix(400);
    random_count = offered.size();
    expected_count = accepted + offers_left();
    start_cycle = cycle;
    while ((partner_next_seq < expected_count || offers_left() != 0) && cycle - start_cycle < 60000) @(posedge clk);
    partner_drop_percent = 0;
    wait_cycles(200);
    partner_on = 1'b0;
    wait_cycles(DEPTH + 40);
    $display("  %0d TLPs, %0d first transmissions, %0d replayed TLPs, %0d replays, %0d cycles",
             random_count, received_first, received_replay, replays_seen, cycle - start_cycle);
    if (partner_next_seq != expected_count) fail($sformatf("partner received %0d of %0d", partner_next_seq, expected_count));
    if (received_replay == 0) fail("no replays in the random step");
    check_empty("after random traffic");
    ready_percent = 100;
    replay_timer_limit = 16'(REPLAY_TIMER_LIMIT);


    // Replay timer with the index full and ACKs withheld
    $display("step 13: replay timer with the index full");
    partner_on = 1'b0;
    gap_max = 0;
    ready_percent = 100;
    replay_timer_limit = 16'd150;
    replays_seen = 0;
    retrains_seen = 0;
    retrain_replay = 0;
    replay_interval_min = 0;
    received_first = 0;
    received_replay = 0;
    for (int index = 0; index < DEPTH + 8; index++) offered.push_back(make_tlp(5, 1'b0, 1'b0));
    start_cycle = cycle;
    while (replays_seen < 5 && cycle - start_cycle < 3000) @(posedge clk);
    wait_cycles(2);
    $display("  %0d replays after %0d cycles, at least %0d cycles apart, %0d first transmissions, %0d replayed TLPs",
             replays_seen, cycle - start_cycle, replay_interval_min, received_first, received_replay);
    $display("  retrain pulses %0d, on replay %0d, REPLAY_NUM %0d, entries_free %0d", retrains_seen, retrain_replay, replay_num, entries_free);
    if (replays_seen != 5) fail("replay timer did not fire 5 times with the index full");
    if (retrains_seen != 1 || retrain_replay != 4) fail("no single retrain request on the 4th replay");
    if (replay_num != 2'd1) fail($sformatf("REPLAY_NUM %0d after 5 replays", replay_num));
    if (replay_interval_min < 150 + 2 * DEPTH) fail("replays closer than the timer limit after the replay read-out");
    if (received_first != DEPTH) fail($sformatf("%0d first transmissions with the index full", received_first));
    if (received_replay < 4 * DEPTH) fail($sformatf("%0d replayed TLPs in 4 full replays", received_replay));
    if (int'(entries_free) != 0) fail("index not full");
    replay_timer_limit = 16'(REPLAY_TIMER_LIMIT);
    while (offers_left() != 0 || sop_check) begin
      wait_cycles(40);
      send_dllp(1'b0, next_first_seq - 1);
    end
    wait_quiet(3000);
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    if (received_first != DEPTH + 8) fail($sformatf("received %0d of %0d TLPs", received_first, DEPTH + 8));
    check_empty("after timer with the index full");

    // Fill the index to its last entry with a sop offered in every cycle, one ACK at a time
    $display("step 14: index filled with a sop in every cycle");
    received_first = 0;
    start_cycle = accepted;
    for (int round = 0; round < 12; round++) begin
      for (int index = 0; index < DEPTH + 4; index++) begin
        int data;
        data = (round % 3 == 0) ? 5 : (round % 3 == 1) ? $urandom_range(1) : $urandom_range(12);
        offered.push_back(make_tlp(data, 1'($urandom()), 1'($urandom_range(3) == 0)));
      end
      expected_count = received_first + offers_left();
      while (offers_left() != 0 || sop_check) begin
        wait_cycles(round < 6 ? 60 : $urandom_range(40, 1));
        if (int'(entries_free) == 0 || round >= 6) send_dllp(1'b0, next_first_seq - 1 - $urandom_range(round % 4));
      end
      wait_quiet(3000);
      send_dllp(1'b0, accepted - 1);
      wait_cycles(DEPTH + 4);
      if (received_first != expected_count) fail($sformatf("round %0d: received %0d of %0d TLPs", round, received_first, expected_count));
      check_empty($sformatf("after filling round %0d", round));
    end
    $display("  %0d TLPs accepted, %0d received", accepted - start_cycle, received_first);

    // Replay from a full index while the newest TLP is written, cut by an ACK and a NAK of the newest sent
    $display("step 15: replay start waiting for a write with the index full, then ACK and NAK");
    received_first = 0;
    received_replay = 0;
    replays_seen = 0;
    stale_at_tail = 0;
    replay_timer_limit = 16'hFFFF;
    for (int index = 0; index < DEPTH - 1; index++) offered.push_back(make_tlp(0, 1'b0, 1'b0));
    wait_quiet(3000);
    if (received_first != DEPTH - 1) fail($sformatf("%0d of %0d TLPs sent before the last entry", received_first, DEPTH - 1));
    ready_percent = 0;
    wait_cycles(2);
    offered.push_back(make_tlp(64, 1'b1, 1'b0));
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!u_buffer.write_entry && waited < 200);
    replay_timer_limit = 16'd0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!u_buffer.deferred_start && waited < 20);
    replay_timer_limit = 16'hFFFF;
    if (!u_buffer.deferred_start || !u_buffer.write_pending || u_buffer.index_valid != '1) begin
      fail("timer replay did not start with the index full and a line write pending");
    end
    dllp_ack_valid = 1'b1;
    dllp_ack_seq = 12'(accepted - 2);
    @(negedge clk);
    dllp_ack_valid = 1'b0;
    dllp_nak_valid = 1'b1;
    @(negedge clk);
    dllp_nak_valid = 1'b0;
    ready_percent = 100;
    wait_quiet(2000);
    offered.push_back(make_tlp(8, 1'b1, 1'b0));
    offered.push_back(make_tlp(0, 1'b0, 1'b0));
    wait_quiet(2000);
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    $display("  %0d first transmissions, %0d replayed TLPs, %0d replays, %0d cycles at a purged tail",
             received_first, received_replay, replays_seen, stale_at_tail);
    if (stale_at_tail == 0) fail("reader never waited at a purged tail entry");
    if (received_first != DEPTH + 2) fail($sformatf("received %0d of %0d TLPs", received_first, DEPTH + 2));
    if (received_replay != 0 || replays_seen != 1) fail("replay of acknowledged TLPs");
    check_empty("after the replay cut at the tail");
    replay_timer_limit = 16'(REPLAY_TIMER_LIMIT);

    // NAK of the newest TLP acknowledges the whole full index
    $display("step 16: NAK of the newest TLP with the index full");
    received_first = 0;
    received_replay = 0;
    replays_seen = 0;
    for (int index = 0; index < DEPTH; index++) offered.push_back(make_tlp(0, 1'b1, 1'b0));
    wait_quiet(3000);
    if (received_first != DEPTH || int'(entries_free) != 0) fail("index not full of sent TLPs");
    send_dllp(1'b1, accepted - 1);
    wait_quiet(2000);
    wait_cycles(DEPTH + 4);
    $display("  %0d replayed TLPs, %0d replays, REPLAY_NUM %0d", received_replay, replays_seen, replay_num);
    if (received_replay != 0 || replays_seen != 0) fail("NAK of the newest TLP replayed acknowledged TLPs");
    if (replay_num != 2'd0) fail($sformatf("REPLAY_NUM %0d after a NAK without replay", replay_num));
    check_empty("after NAK of the newest TLP");

    start_tries_case();
    older_ack_case();
    paired_dllp_case();

    finished = 1'b1;
    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  // Far end for the replay start tries: each TLP taken whole and in order is received, unless
  // lost, and acknowledged some cycles later. NAKs carry NEXT_RCV_SEQ - 1, so that those sent with
  // nothing lost name the newest TLP sent and start no replay.
  logic tries_on = 1'b0;
  int   tries_nak_gap_max = 0;
  int   tries_drop_percent = 0;
  int   tries_ack_min = 0;
  int   tries_ack_max = 0;
  int   tries_next_rcv = 0;
  int   tries_nak_due = 0;
  int   tries_ack_due [$];
  int   tries_ack_seq [$];
  int   tries_line_seq = 0;
  int   tries_inside = 0;

  always @(posedge clk) begin
    if (tries_on) begin
      // Receive in order
      if (tlp_line_valid && tlp_line_ready && tlp_line_first) tries_line_seq = {tlp_line_data[23:20], tlp_line_data[31:24]};
      if (tlp_line_valid && tlp_line_ready && tlp_line_last && tries_line_seq == tries_next_rcv % 4096
          && $urandom_range(99) >= tries_drop_percent) begin
        tries_next_rcv++;
        tries_ack_due.push_back(cycle + $urandom_range(tries_ack_max, tries_ack_min));
        tries_ack_seq.push_back(tries_next_rcv - 1);
      end

      // Send a NAK when due, else a late ACK
      if (tries_nak_gap_max > 0 && cycle >= tries_nak_due) begin
        dllp_ack_valid <= 1'b0;
        dllp_nak_valid <= 1'b1;
        dllp_ack_seq <= 12'(tries_next_rcv - 1);
        tries_nak_due = cycle + $urandom_range(tries_nak_gap_max, 1);
      end else if (tries_ack_due.size() > 0 && cycle >= tries_ack_due[0]) begin
        dllp_ack_valid <= 1'b1;
        dllp_nak_valid <= 1'b0;
        dllp_ack_seq <= 12'(tries_ack_seq.pop_front());
        void'(tries_ack_due.pop_front());
      end else begin
        dllp_ack_valid <= 1'b0;
        dllp_nak_valid <= 1'b0;
      end

      // Count replay start tries that start nothing while the reader is inside a TLP
      if ((u_buffer.nak_try || u_buffer.deferred_try) && !u_buffer.start && !u_buffer.read_at_boundary) tries_inside++;
    end
  end

  // TLPs of 3 to 10 dwords and a framer that takes a line every cycle. First TLPs back to back,
  // ACKs 20 to 60 cycles late, NAKs every 1 to 25 cycles and 10% of the TLPs lost, so that NAKs
  // meet replays. Then REPLAY_TIMER_LIMIT 0 without NAKs or losses, up to 20 idle cycles between
  // TLPs and ACKs 1 to 20 cycles late, so that ACKs often purge everything a waiting timer
  // replay was asked for.
  task automatic start_tries_case();
    int waited;
    $display("step 17: replay start tries that start nothing");
    ready_percent = 100;
    for (int part = 0; part < 2; part++) begin
      received_first = 0;
      received_replay = 0;
      replays_seen = 0;
      tries_inside = 0;
      tries_next_rcv = accepted;
      tries_ack_due.delete();
      tries_ack_seq.delete();
      tries_nak_gap_max = (part == 0) ? 25 : 0;
      tries_drop_percent = (part == 0) ? 10 : 0;
      tries_ack_min = (part == 0) ? 20 : 1;
      tries_ack_max = (part == 0) ? 60 : 20;
      tries_nak_due = cycle + 10;
      gap_max = (part == 0) ? 0 : 20;
      replay_timer_limit = (part == 0) ? 16'(REPLAY_TIMER_LIMIT) : 16'd0;
      for (int index = 0; index < 400; index++) begin
        bit four_dword_header;
        four_dword_header = 1'($urandom());
        offered.push_back(make_tlp($urandom_range(four_dword_header ? 6 : 7), four_dword_header, 1'b0));
      end
      tries_on = 1'b1;

      // Stop the NAKs and losses once every TLP is in, then wait for the far end to receive all
      waited = 0;
      while ((offers_left() != 0 || sop_check) && waited < 30000) begin
        wait_cycles(1);
        waited++;
      end
      tries_nak_gap_max = 0;
      tries_drop_percent = 0;
      while ((tries_next_rcv != accepted || tries_ack_due.size() != 0) && waited < 40000) begin
        wait_cycles(1);
        waited++;
      end
      @(negedge clk);
      tries_on = 1'b0;
      dllp_ack_valid = 1'b0;
      dllp_nak_valid = 1'b0;
      gap_max = 0;
      replay_timer_limit = 16'(REPLAY_TIMER_LIMIT);
      wait_quiet(3000);
      $display("  %s, until cycle %0d: %0d first transmissions, %0d replayed TLPs, %0d replays, %0d tries inside a TLP that started nothing",
               (part == 0) ? "NAKs" : "REPLAY_TIMER_LIMIT 0", cycle, received_first, received_replay, replays_seen, tries_inside);
      if (received_first != 400) fail($sformatf("received %0d of 400 TLPs", received_first));
      if (tries_next_rcv != accepted) fail($sformatf("far end received %0d of %0d TLPs", tries_next_rcv, accepted));
      if (tries_inside == 0) fail("no try that starts nothing with the reader inside a TLP");
      send_dllp(1'b0, accepted - 1);
      wait_cycles(DEPTH + 4);
      check_empty("after the start tries");
    end
  endtask

  // 22 TLPs outstanding, an ACK of the newest, then 2 to 31 cycles later an ACK or a NAK of the
  // eighth, which the running purge has already been told to free. The second DLLP must change
  // nothing, so every entry is freed and no replay starts.
  task automatic older_ack_case();
    int purged;
    int first_ack;
    bit nak;
    $display("step 18: older ACK or NAK during a purge");
    ready_percent = 100;
    replay_timer_limit = 16'd200;
    for (int delay = 0; delay <= 30; delay += 2) begin
      replays_seen = 0;
      for (int index = 0; index < 22; index++) offered.push_back(make_tlp(0, 1'b0, 1'b0));
      wait_quiet(2000);
      send_dllp(1'b0, accepted - 1);
      first_ack = cycle;
      wait_cycles(delay);
      nak = 1'((delay / 2) % 2);
      send_dllp(nak, accepted - 15);
      $display("  %s of seq %0d %0d cycles after the ACK of %0d", nak ? "NAK" : "ACK", accepted - 15, cycle - first_ack, accepted - 1);
      wait_cycles(260);
      purged = int'(entries_free);
      $display("    %0d entries free, %0d replays, REPLAY_NUM %0d", purged, replays_seen, replay_num);
      if (purged != DEPTH || replays_seen != 0) fail("older ACK or NAK during a purge kept entries outstanding or replayed them");
      send_dllp(1'b0, accepted - 1);
      wait_quiet(2000);
      wait_cycles(DEPTH + 4);
      check_empty("after the older ACK");
    end
    replay_timer_limit = 16'(REPLAY_TIMER_LIMIT);
  endtask

  // Two ACKs or NAKs in one received beat, slot 0 first on the link
  function automatic logic [47:0] acknak_dllp(input bit nak, input int seq);
    logic [11:0] number;
    number = 12'(seq);
    return {16'h0000, number[7:0], 4'h0, number[11:8], 8'h00, nak ? DLLP_NAK : DLLP_ACK};
  endfunction

  task automatic send_pair(input bit first_nak, input int first_seq, input bit second_nak, input int second_seq);
    @(negedge clk);
    rx_dllp_valid = 2'b11;
    rx_dllp[0] = acknak_dllp(first_nak, first_seq);
    rx_dllp[1] = acknak_dllp(second_nak, second_seq);
    @(negedge clk);
    rx_dllp_valid = 2'b00;
  endtask

  // Send 21 TLPs, then one beat with the pair, numbered from the oldest TLP (0) to the newest
  // (20). The expected outcome takes the two DLLPs in link order: one that names a TLP before
  // the newest acknowledged changes nothing, any other acknowledges up to its TLP, and a NAK
  // that counts asks for a replay of what is left.
  task automatic pair_trial(input bit first_nak, input int first_rel, input bit second_nak, input int second_rel);
    int base;
    int acked;
    bit replay;
    int left;
    int replays_expected;
    int replayed_expected;
    string label;
    base = accepted;
    for (int index = 0; index < 21; index++) offered.push_back(make_tlp(0, 1'b0, 1'b0));
    wait_quiet(2000);
    acked = -1;
    replay = 1'b0;
    if (first_rel >= acked) begin
      acked = first_rel;
      replay = first_nak;
    end
    if (second_rel >= acked) begin
      acked = second_rel;
      replay = replay | second_nak;
    end
    left = 20 - acked;
    replays_expected = (replay && left > 0) ? 1 : 0;
    replayed_expected = replay ? left : 0;
    received_replay = 0;
    replays_seen = 0;
    label = $sformatf("%s %0d then %s %0d", first_nak ? "NAK" : "ACK", (base + first_rel) % 4096,
                      second_nak ? "NAK" : "ACK", (base + second_rel) % 4096);
    send_pair(first_nak, base + first_rel, second_nak, base + second_rel);
    wait_cycles(4);
    wait_quiet(2000);
    wait_cycles(DEPTH + 4);
    $display("  %s, TLPs %0d to %0d: %0d left, %0d replays of %0d TLPs, REPLAY_NUM %0d (expected %0d left, %0d replays of %0d)",
             label, base % 4096, (base + 20) % 4096, DEPTH - int'(entries_free), replays_seen, received_replay, replay_num,
             left, replays_expected, replayed_expected);
    if (DEPTH - int'(entries_free) != left || replays_seen != replays_expected || received_replay != replayed_expected
        || int'(replay_num) != replays_expected) begin
      fail($sformatf("%s in one beat: outcome differs from the two DLLPs taken in link order", label));
    end
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    check_empty($sformatf("after %s", label));
  endtask

  // Every order of ACK and NAK in one beat, the second older, newer or the same, and an ACK
  // already acknowledged before the beat, numbered from 0 after a link-layer reset. Then the
  // newest acknowledged once more with the 21 TLPs across sequence number 4095.
  task automatic paired_dllp_case();
    bit first_nak [16] = '{0, 0, 0, 1, 1, 0, 0, 0, 1, 1, 1, 1, 1, 0, 0, 0};
    int first_rel [16] = '{20, 17, 17, 17, 14, 20, 14, 17, 14, 17, 17, 17, 20, -3, 17, -3};
    bit second_nak [16] = '{0, 0, 0, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 1};
    int second_rel [16] = '{17, 20, 17, 14, 17, 17, 17, 17, 17, 14, 20, 17, 17, 17, -3, 17};
    $display("step 19: two ACKs or NAKs in one received beat");
    ready_percent = 100;
    replay_timer_limit = 16'hFFFF;
    restart();
    for (int index = 0; index < 16; index++) pair_trial(first_nak[index], first_rel[index], second_nak[index], second_rel[index]);
    auto_ack = 1'b1;
    for (int index = accepted; index < 4096 - 10; index++) offered.push_back(make_tlp(0, 1'b0, 1'b0));
    wait_quiet(20000);
    auto_ack = 1'b0;
    @(negedge clk);
    dllp_ack_valid = 1'b0;
    send_dllp(1'b0, accepted - 1);
    wait_cycles(DEPTH + 4);
    check_empty("before the pair across sequence number 4095");
    pair_trial(1'b0, 20, 1'b0, 7);
    replay_timer_limit = 16'(REPLAY_TIMER_LIMIT);
  endtask

  // Report a run cut short, by an assertion for instance
  final begin
    if (!finished) $display("FAIL (stopped before the end)");
  end

  initial begin
    repeat (100000) @(posedge clk);
    $display("FAIL (timeout)");
    finished = 1'b1;
    $finish;
  end

endmodule
