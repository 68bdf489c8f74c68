// Transmit framer testbench

module tx_framer_tb;

  import link_pkg::*;
  import link_crc_pkg::*;

  // Clock and cycle count
  logic clk = 1'b0;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Stimulus
  logic reset = 1'b1;
  logic link_l0 = 1'b0;
  logic tlp_line_valid = 1'b0;
  logic [127:0] tlp_line_data = '0;
  logic tlp_line_first = 1'b0;
  logic tlp_line_last = 1'b0;
  logic [1:0] tlp_line_last_dwords = '0;
  logic tlp_line_replay = 1'b0;
  logic ack_request = 1'b0;
  logic nak_request = 1'b0;
  logic [11:0] acknak_seq = '0;
  logic [2:0] fc_request = '0;
  logic [2:0][7:0] fc_header = '0;
  logic [2:0][11:0] fc_data = '0;
  logic initfc_request = 1'b0;
  logic initfc_phase = 1'b0;
  logic skp_defer_request;
  logic replay_pending = 1'b0;

  // Design outputs and internal cuts
  logic tlp_line_ready;
  logic acknak_taken;
  logic [2:0] fc_taken;
  logic dllp_valid;
  logic [63:0] dllp_data;
  logic dllp_is_acknak;
  logic dllp_urgent;
  logic dllp_ready;
  logic txw_active, txw_valid, txw_block_start, txw_os, txw_eieos;
  logic [LANES-1:0][31:0] txw_data;
  logic pipe_active, pipe_valid, pipe_block_start, pipe_os, pipe_eieos;
  logic [LANES-1:0][31:0] pipe_data;
  logic [LANES-1:0][31:0] lane_tx_data;

  // Scheduler model: defer from the ACK or NAK request, the replay or a forced hold
  logic defer_hold = 1'b0;

  assign skp_defer_request = ack_request || nak_request || replay_pending || defer_hold;

  dllp_transmitter u_dllp_transmitter (.*);

  tx_framer u_framer (.*);

  tx_lane_pipeline u_pipeline (.*);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic scr_active, scr_valid, scr_block_start, scr_os;
    logic [31:0] scr_data;

    tx_scrambler #(.LANE(lane)) u_scrambler (
      .clk, .reset,
      .pipe_active, .pipe_valid, .pipe_block_start, .pipe_os, .pipe_eieos,
      .pipe_data(pipe_data[lane]),
      .scr_active, .scr_valid, .scr_block_start, .scr_os, .scr_data
    );

    tx_gearbox u_gearbox (
      .clk, .reset,
      .scr_active, .scr_valid, .scr_block_start, .scr_os, .scr_data,
      .lane_tx_data(lane_tx_data[lane])
    );
  end

  // Framed TLP as the replay buffer would present it
  class framed_tlp;
    logic [31:0] dwords[$];
    bit replay;
    int release_cycle;
  endclass

  int errors = 0;
  bit finished = 1'b0;

  // Count an error and print the first ones
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Line source state
  framed_tlp source_queue[$];
  framed_tlp expected_queue[$];
  int source_line = 0;
  bit line_taken = 1'b0;
  bit replay_line_taken = 1'b0;
  bit saturate = 1'b0;
  bit in_window = 1'b0;
  int saturate_length = 70;
  int next_seq = 0;

  // ACK, FC and replay stimulus
  int ack_at = -1;
  bit ack_is_nak = 1'b0;
  int ack_request_cycle = 0;
  bit acknak_taken_seen = 1'b0;
  logic [2:0] fc_taken_seen = '0;
  int replay_at = -1;
  int replay_length = 70;
  bit refresh_requests = 1'b0;
  logic [12:0] confirmed_acknak[$];
  logic [12:0] received_acknak[$];
  logic [21:0] confirmed_fc[$];
  logic [21:0] received_fc[$];

  // Framer history by cycle, and UpdateFC waits
  bit acknak_waiting_at[256];
  bit dllp_placed_at[256];
  int fc_wait[3] = '{0, 0, 0};
  int fc_wait_max = 0;

  // Decoder results
  int tlps_received = 0;
  longint tlp_dwords_received = 0;
  int dllps_received = 0;
  int acknak_received = 0;
  int last_acknak_cycle = 0;
  int last_stp_cycle = 0;
  int stp_seen_count = 0;
  int initfc_types[$];
  int initfc_cycles[$];
  int skp_count = 0;
  int skp_gap_max = 0;
  int skp_gap_min = 1000;
  int blocks_since_skp = 0;
  int skp_gaps[$];
  int pending_idle = 0;
  int avoidable_idle = 0;
  int forced_idle = 0;
  int decoded_eieos = 0;
  int decoded_sds = 0;
  bit allow_loss = 1'b0;
  bit check_dllp_order = 1'b1;

  // Build one framed TLP: STP, body, LCRC
  function automatic framed_tlp make_tlp(input int length, input bit replay);
    framed_tlp tlp = new();
    logic [31:0] crc;
    tlp.dwords.push_back(stp_token(11'(length), 12'(next_seq)));
    next_seq = (next_seq + 1) % 4096;
    for (int index = 1; index < length - 1; index++) begin
      tlp.dwords.push_back($urandom());
    end
    crc = LCRC_INIT;
    foreach (tlp.dwords[index]) crc = lcrc_dword(crc, tlp.dwords[index]);
    tlp.dwords.push_back(lcrc_final(crc));
    tlp.replay = replay;
    tlp.release_cycle = 0;
    return tlp;
  endfunction

  // Count the lines of a framed TLP
  function automatic int lines_of(input framed_tlp tlp);
    return (tlp.dwords.size() + 3) / 4;
  endfunction

  // Drive inputs in the middle of the cycle, from what the last edge saw
  always @(negedge clk) begin
    framed_tlp head;

    // Advance the line source
    if (line_taken) begin
      head = source_queue[0];
      source_line++;
      if (source_line == lines_of(head)) begin
        void'(source_queue.pop_front());
        source_line = 0;
      end
    end
    if (saturate && (source_queue.size() < 2)) begin
      automatic framed_tlp tlp = make_tlp(saturate_length, 1'b0);
      source_queue.push_back(tlp);
      expected_queue.push_back(tlp);
    end
    tlp_line_valid = 1'b0;
    if ((source_queue.size() > 0) && (source_queue[0].release_cycle <= cycle)) begin
      head = source_queue[0];
      tlp_line_valid = 1'b1;
      tlp_line_first = (source_line == 0);
      tlp_line_last = (source_line == lines_of(head) - 1);
      tlp_line_last_dwords = 2'((head.dwords.size() - 1) % 4);
      tlp_line_replay = head.replay;
      for (int index = 0; index < 4; index++) begin
        automatic int position = 4 * source_line + index;
        tlp_line_data[32*index +: 32] = (position < head.dwords.size()) ? head.dwords[position] : 32'hDEADBEEF;
      end
    end

    // ACK and NAK requests held until taken
    if (acknak_taken_seen) begin
      ack_request = 1'b0;
      nak_request = 1'b0;
    end
    if (ack_at == cycle) begin
      ack_request = !ack_is_nak;
      nak_request = ack_is_nak;
      acknak_seq = 12'($urandom());
      ack_request_cycle = cycle;
    end

    // Refresh pending values now and then, as the requesters do
    if (refresh_requests && (ack_request || nak_request) && ($urandom() % 8 == 0)) acknak_seq = 12'($urandom());

    // UpdateFC requests held until taken
    for (int class_index = 0; class_index < 3; class_index++) begin
      if (fc_taken_seen[class_index]) fc_request[class_index] = 1'b0;
      if (refresh_requests && fc_request[class_index] && ($urandom() % 8 == 0)) begin
        fc_header[class_index] = fc_header[class_index] + 8'd1;
        fc_data[class_index] = fc_data[class_index] + 12'd4;
      end
    end

    // Replay: pending from the decode, line three cycles later
    if (replay_line_taken) replay_pending = 1'b0;
    if (replay_at == cycle) begin
      automatic framed_tlp tlp = make_tlp(replay_length, 1'b1);
      tlp.release_cycle = cycle + 3;
      replay_pending = 1'b1;
      source_queue.push_back(tlp);
      expected_queue.push_back(tlp);
    end
  end

  // Sample handshakes at the edge
  always @(posedge clk) begin
    line_taken <= tlp_line_valid && tlp_line_ready;
    replay_line_taken <= tlp_line_valid && tlp_line_ready && tlp_line_first && tlp_line_replay;
    acknak_taken_seen <= acknak_taken;
    fc_taken_seen <= fc_taken;
    if (acknak_taken) confirmed_acknak.push_back({nak_request, acknak_seq});
    for (int class_index = 0; class_index < 3; class_index++) begin
      if (fc_request[class_index] && !fc_taken[class_index]) fc_wait[class_index]++;
      else fc_wait[class_index] = 0;
      if (fc_wait[class_index] > fc_wait_max) fc_wait_max = fc_wait[class_index];
    end
    for (int class_index = 0; class_index < 3; class_index++) begin
      if (fc_taken[class_index]) confirmed_fc.push_back({2'(class_index), fc_header[class_index], fc_data[class_index]});
    end
    if (dllp_valid && dllp_ready && (dllp_data[15:0] != TOKEN_SDP)) fail("DLLP without SDP");
    acknak_waiting_at[cycle % 256] = dllp_valid && dllp_is_acknak && !dllp_ready;
    dllp_placed_at[cycle % 256] = dllp_valid && dllp_ready;
  end

  // Lane decoder: block alignment from the first word after L0 entry
  bit lane_bits[LANES][$];
  longint stream_base = 0;
  int stream_start_cycle = 0;
  bit decoding = 1'b0;
  bit decoder_reset = 1'b0;
  logic [22:0] lfsr[LANES];
  typedef enum { EXPECT_EIEOS, EXPECT_SDS, IN_DATA, AFTER_EDS } decode_state_t;
  decode_state_t decode_state = EXPECT_EIEOS;

  // Token parser state
  logic [31:0] tlp_dwords[$];
  int tlp_remaining = 0;
  logic [31:0] sdp_dword0;
  int sdp_cycle = 0;
  bit sdp_open = 1'b0;

  // Descramble one byte of a data block, LSB first
  function automatic logic [7:0] descramble_byte(input int lane, input logic [7:0] value);
    logic [7:0] result;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result[bit_index] = value[bit_index] ^ lfsr[lane][22];
      lfsr[lane] = {lfsr[lane][21:0], lfsr[lane][22] ^ lfsr[lane][20] ^ lfsr[lane][15] ^ lfsr[lane][7] ^ lfsr[lane][4] ^ lfsr[lane][1]};
    end
    return result;
  endfunction

  // Check a whole TLP against its LCRC and the expected order
  task automatic finish_tlp();
    logic [31:0] crc;
    int match;
    crc = LCRC_INIT;
    for (int index = 0; index < tlp_dwords.size() - 1; index++) crc = lcrc_dword(crc, tlp_dwords[index]);
    if (lcrc_final(crc) != tlp_dwords[tlp_dwords.size() - 1]) fail("bad LCRC");
    match = -1;
    foreach (expected_queue[index]) begin
      if ((match < 0) && (expected_queue[index].dwords == tlp_dwords)) match = index;
    end
    if (match < 0) begin
      fail($sformatf("unexpected TLP, length %0d", tlp_dwords.size()));
    end else begin
      if ((match != 0) && !allow_loss) fail($sformatf("TLP out of order, %0d skipped", match));
      for (int index = 0; index <= match; index++) void'(expected_queue.pop_front());
      allow_loss = 1'b0;
    end
    tlps_received++;
    tlp_dwords_received += longint'(tlp_dwords.size());
  endtask

  // Check a DLLP's CRC and record what it carries
  task automatic finish_dllp(input logic [31:0] dword1);
    logic [31:0] dllp_bytes;
    logic [15:0] crc;
    dllp_bytes = {dword1[15:0], sdp_dword0[31:16]};
    crc = dllp_crc16(dllp_bytes);
    if (crc != dword1[31:16]) fail("bad DLLP CRC");
    dllps_received++;
    if ((dllp_bytes[7:0] == DLLP_ACK) || (dllp_bytes[7:0] == DLLP_NAK)) begin
      acknak_received++;
      last_acknak_cycle = sdp_cycle;
      if (dllp_bytes[15:8] != 8'h00 || dllp_bytes[23:20] != 4'h0) fail("ACK/NAK reserved bits set");
      received_acknak.push_back({dllp_bytes[7:0] == DLLP_NAK, dllp_bytes[19:16], dllp_bytes[31:24]});
    end else if (dllp_bytes[7:6] != 2'b00) begin
      if (dllp_bytes[6]) begin
        initfc_types.push_back(int'(dllp_bytes[7:0]));
        initfc_cycles.push_back(sdp_cycle);
      end
      if (dllp_bytes[7:6] == 2'b10) begin
        if (dllp_bytes[15:14] != 2'b00 || dllp_bytes[21:20] != 2'b00) fail("UpdateFC reserved bits set");
        received_fc.push_back({dllp_bytes[5:4], dllp_bytes[13:8], dllp_bytes[23:22], dllp_bytes[19:16], dllp_bytes[31:24]});
      end else begin
        int class_index;
        class_index = int'(dllp_bytes[5:4]);
        if (class_index > 2) class_index = 2;
        if ({dllp_bytes[13:8], dllp_bytes[23:22]} != INIT_HEADER_CREDITS[class_index]) fail("wrong InitFC header credits");
        if ({dllp_bytes[19:16], dllp_bytes[31:24]} != INIT_DATA_CREDITS[class_index]) fail("wrong InitFC data credits");
      end
    end else begin
      fail($sformatf("unknown DLLP type %02h", dllp_bytes[7:0]));
    end
  endtask

  // Parse one data-stream dword
  task automatic parse_dword(input logic [31:0] value, input int dword_in_block, input int first_bit_cycle, input int beat_cycle);
    logic [4:0] check;
    int length;
    if (sdp_open) begin
      finish_dllp(value);
      sdp_open = 1'b0;
    end else if (tlp_remaining > 0) begin
      tlp_dwords.push_back(value);
      tlp_remaining--;
      if (tlp_remaining == 0) finish_tlp();
    end else if (value == TOKEN_IDL) begin
      pending_idle++;
    end else if (value[15:0] == TOKEN_SDP) begin
      if (!dllp_placed_at[beat_cycle % 256]) fail($sformatf("SDP in the beat of cycle %0d, no DLLP placed then", beat_cycle));
      sdp_open = 1'b1;
      sdp_dword0 = value;
      sdp_cycle = first_bit_cycle;
    end else if (value == TOKEN_EDS) begin
      if (dword_in_block != 15) fail("EDS not in the last dword of a block");
      forced_idle += pending_idle;
      pending_idle = 0;
      decode_state = AFTER_EDS;
    end else if (value[3:0] == 4'hF) begin
      length = int'({value[14:8], value[7:4]});
      check = stp_check_bits(11'(length));
      if ((value[19:16] != check[3:0]) || (value[15] != check[4])) fail("bad STP check bits");
      if ((length < MIN_FRAMED_DWORDS) || (length > MAX_FRAMED_DWORDS)) fail("bad STP length");
      tlp_dwords = {value};
      tlp_remaining = length - 1;
      if (in_window && (pending_idle > 0)) $display("tx_framer_tb: %0d avoidable IDL before the STP at cycle %0d", pending_idle, first_bit_cycle);
      avoidable_idle += pending_idle;
      pending_idle = 0;
      last_stp_cycle = first_bit_cycle;
      if (acknak_waiting_at[beat_cycle % 256]) fail($sformatf("TLP started in the beat of cycle %0d while an ACK or NAK waited", beat_cycle));
      stp_seen_count++;
    end else begin
      fail($sformatf("unknown token %08h", value));
    end
  endtask

  // Classify an ordered set from all 16 bytes: 0 EIEOS, 1 SDS, 2 SKP, 3 other
  function automatic int ordered_set_kind(input logic [7:0] bytes[16]);
    bit eieos;
    bit sds;
    bit skp;
    eieos = 1'b1;
    sds = 1'b1;
    skp = 1'b1;
    for (int index = 0; index < 16; index++) begin
      if (bytes[index] != ((index % 2 == 0) ? 8'h00 : 8'hFF)) eieos = 1'b0;
      if (bytes[index] != ((index == 0) ? 8'hE1 : 8'h55)) sds = 1'b0;
      if (bytes[index] != ((index < 12) ? 8'hAA : (index == 12) ? 8'hE1 : 8'h00)) skp = 1'b0;
    end
    return eieos ? 0 : sds ? 1 : skp ? 2 : 3;
  endfunction

  // Decode one 130-bit block on every lane
  task automatic decode_block();
    logic [1:0] header[LANES];
    logic [7:0] payload[LANES][16];
    logic [7:0] raw[LANES][16];
    bit ordered_set;
    for (int lane = 0; lane < LANES; lane++) begin
      header[lane] = {lane_bits[lane][1], lane_bits[lane][0]};
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          raw[lane][byte_index][bit_index] = lane_bits[lane][2 + 8 * byte_index + bit_index];
        end
      end
      if (header[lane] != header[0]) fail("sync headers differ across lanes");
    end
    if ((header[0] != SYNC_DATA) && (header[0] != SYNC_ORDERED_SET)) fail("bad sync header");
    ordered_set = (header[0] == SYNC_ORDERED_SET);

    if (ordered_set) begin
      for (int lane = 1; lane < LANES; lane++) begin
        if (raw[lane] != raw[0]) fail("ordered set differs across lanes");
      end
      if (ordered_set_kind(raw[0]) == 0) begin
        decoded_eieos++;
        if (decode_state != EXPECT_EIEOS) fail("EIEOS inside the data stream");
        for (int lane = 0; lane < LANES; lane++) lfsr[lane] = SCRAMBLER_SEED[lane];
        decode_state = EXPECT_SDS;
      end else if (ordered_set_kind(raw[0]) == 1) begin
        decoded_sds++;
        if (decode_state != EXPECT_SDS) fail("SDS out of place");
        decode_state = IN_DATA;
        blocks_since_skp = 0;
      end else if (ordered_set_kind(raw[0]) == 2) begin
        if (decode_state != AFTER_EDS) fail("SKP without EDS");
        skp_count++;
        if (blocks_since_skp > skp_gap_max) skp_gap_max = blocks_since_skp;
        if (blocks_since_skp < skp_gap_min) skp_gap_min = blocks_since_skp;
        skp_gaps.push_back(blocks_since_skp);
        blocks_since_skp = 0;
        decode_state = IN_DATA;
      end else begin
        fail("unknown ordered set");
      end
    end else begin
      if (decode_state != IN_DATA) fail($sformatf("data block in state %s", decode_state.name()));
      blocks_since_skp++;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
          payload[lane][byte_index] = descramble_byte(lane, raw[lane][byte_index]);
        end
      end
      for (int beat = 0; beat < 4; beat++) begin
        int beat_offset;
        int slot_offset;
        int beat_cycle;
        longint last_bit;
        beat_offset = 2 + 32 * beat;
        slot_offset = beat_offset + 31;
        last_bit = stream_base + longint'(slot_offset);
        beat_cycle = stream_start_cycle + int'(last_bit / 32) - 5;
        for (int slot = 0; slot < 4; slot++) begin
          logic [31:0] value;
          longint first_bit;
          longint bit_offset;
          for (int lane = 0; lane < LANES; lane++) value[8*lane +: 8] = payload[lane][4*beat + slot];
          slot_offset = beat_offset + 8 * slot;
          bit_offset = longint'(slot_offset);
          first_bit = stream_base + bit_offset;
          if (decode_state == IN_DATA) begin
            parse_dword(value, 4 * beat + slot, stream_start_cycle + int'(first_bit / 32), beat_cycle);
          end else begin
            fail("dword after EDS");
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int count = 0; count < 130; count++) void'(lane_bits[lane].pop_front());
    end
    stream_base += 130;
  endtask

  // Collect lane words from the first nonzero one, and decode whole blocks
  always @(posedge clk) begin
    if (decoder_reset) begin
      decoding = 1'b0;
      decode_state = EXPECT_EIEOS;
      tlp_remaining = 0;
      sdp_open = 1'b0;
      pending_idle = 0;
      for (int lane = 0; lane < LANES; lane++) lane_bits[lane].delete();
    end else begin
      if (!decoding && (lane_tx_data[0] != 32'd0)) begin
        decoding = 1'b1;
        stream_base = 0;
        stream_start_cycle = cycle;
      end
      if (decoding) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int bit_index = 0; bit_index < 32; bit_index++) lane_bits[lane].push_back(lane_tx_data[lane][bit_index]);
        end
        while (lane_bits[0].size() >= 130) decode_block();
      end
    end
  end

  // Every confirmed ACK, NAK and UpdateFC must be on the link, in order
  task automatic check_confirmed();
    int position;
    position = 0;
    foreach (confirmed_acknak[index]) begin
      while ((position < received_acknak.size()) && (received_acknak[position] != confirmed_acknak[index])) position++;
      if (position == received_acknak.size()) fail($sformatf("confirmed ACK/NAK %04h not on the link", confirmed_acknak[index]));
      else position++;
    end
    position = 0;
    foreach (confirmed_fc[index]) begin
      while ((position < received_fc.size()) && (received_fc[position] != confirmed_fc[index])) position++;
      if (position == received_fc.size()) fail($sformatf("confirmed UpdateFC %06h not on the link", confirmed_fc[index]));
      else position++;
    end
    $display("tx_framer_tb: %0d ACK/NAK and %0d UpdateFC confirmed, %0d and %0d on the link",
             confirmed_acknak.size(), confirmed_fc.size(), received_acknak.size(), received_fc.size());
  endtask

  // Test program helpers, run after the edge
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #2;
    end
  endtask

  task automatic wait_acknak(input int count_before, input string what);
    int limit;
    limit = 400;
    while ((acknak_received == count_before) && (limit > 0)) begin
      step();
      limit--;
    end
    if (limit == 0) fail({"timeout waiting for ", what});
  endtask

  task automatic drain(input int limit);
    while (((source_queue.size() > 0) || (expected_queue.size() > 0) || ack_request || nak_request || (fc_request != 3'b000)) && (limit > 0)) begin
      step();
      limit--;
    end
    if (limit == 0) fail($sformatf("traffic did not drain: %0d TLPs outstanding, requests %b %b %b", expected_queue.size(), ack_request, nak_request, fc_request));
  endtask

  task automatic enter_l0();
    decoder_reset = 1'b0;
    link_l0 = 1'b1;
  endtask

  int latency;
  int latency_min;
  int latency_max;
  int latency_count[16];
  int eieos_before;
  int sds_before;
  int window_start;
  int avoidable_before;
  int forced_before;
  int dllps_before;
  longint tlp_dwords_before;
  real figure;

  int seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tx_framer_tb: reset, seed %0d", seed);
    step(10);
    reset = 1'b0;
    step(10);
    for (int count = 0; count < 20; count++) begin
      if (lane_tx_data != '0) fail("lane outputs not 0 outside L0");
      step();
    end

    // L0 entry: EIEOS, SDS, then data
    $display("tx_framer_tb: L0 entry");
    enter_l0();
    step(40);
    if ((decoded_eieos != 1) || (decoded_sds != 1)) fail("EIEOS and SDS not sent on L0 entry");

    // InitFC sequence and repeat period
    $display("tx_framer_tb: InitFC");
    initfc_request = 1'b1;
    initfc_phase = 1'b0;
    step(200);
    initfc_phase = 1'b1;
    step(100);
    initfc_request = 1'b0;
    step(20);
    begin
      int first2;
      first2 = -1;
      for (int index = 0; index < initfc_types.size(); index++) begin
        if ((first2 < 0) && (initfc_types[index] >= 8'hC0)) first2 = index;
      end
      if (initfc_types.size() < 12) fail($sformatf("too few InitFC DLLPs: %0d", initfc_types.size()));
      for (int index = 0; index < initfc_types.size(); index++) begin
        int expected;
        int offset;
        offset = (first2 < 0 || index < first2) ? index : index - first2;
        expected = (index < first2 || first2 < 0) ? 'h40 + 'h10 * (offset % 3) : 'hC0 + 'h10 * (offset % 3);
        if (initfc_types[index] != expected) fail($sformatf("InitFC %0d type %02h, expected %02h", index, initfc_types[index], expected));
      end
      if (initfc_cycles[3] - initfc_cycles[0] != INITFC_PERIOD) fail($sformatf("InitFC period %0d", initfc_cycles[3] - initfc_cycles[0]));
      $display("tx_framer_tb: %0d InitFC DLLPs, period %0d cycles", initfc_types.size(), initfc_cycles[3] - initfc_cycles[0]);
    end
    initfc_types.delete();
    initfc_cycles.delete();

    // Idle ACK latency over all SKP and gearbox phases
    $display("tx_framer_tb: ACK latency sweep");
    latency_min = 100;
    latency_max = 0;
    for (int trial = 0; trial < 400; trial++) begin
      int count_before;
      count_before = acknak_received;
      ack_is_nak = 1'b0;
      ack_at = cycle + 1;
      step(2);
      wait_acknak(count_before, "ACK");
      latency = last_acknak_cycle - (ack_request_cycle + 1);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (latency < 16) latency_count[latency]++;
      step(1 + (trial % 7));
    end
    $display("tx_framer_tb: ACK latency from dllp_valid, min %0d max %0d", latency_min, latency_max);
    for (int value = 0; value < 16; value++) if (latency_count[value] > 0) $display("  %0d cycles: %0d", value, latency_count[value]);
    if (latency_min != 4) fail($sformatf("idle ACK latency %0d, expected 4", latency_min));
    if (latency_max > 8) fail($sformatf("worst ACK latency %0d, limit 8", latency_max));

    // Idle replay latency over all phases
    $display("tx_framer_tb: replay latency sweep");
    latency_min = 100;
    latency_max = 0;
    latency_count = '{default: 0};
    for (int trial = 0; trial < 300; trial++) begin
      int count_before;
      int start;
      count_before = stp_seen_count;
      replay_length = 5 + (trial % 67);
      replay_at = cycle + 1;
      start = cycle + 1;
      step(2);
      while ((stp_seen_count == count_before) && (cycle < start + 100)) step();
      if (stp_seen_count == count_before) fail("timeout waiting for the replayed TLP");
      latency = last_stp_cycle - (start + 3);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (latency < 16) latency_count[latency]++;
      step(25 + (trial % 5));
    end
    $display("tx_framer_tb: replay latency from the line, min %0d max %0d", latency_min, latency_max);
    for (int value = 0; value < 16; value++) if (latency_count[value] > 0) $display("  %0d cycles: %0d", value, latency_count[value]);
    if (latency_min != 4) fail($sformatf("idle replay latency %0d, expected 4", latency_min));
    if (latency_max > 6) fail($sformatf("worst replay latency %0d, limit 6", latency_max));
    drain(200);

    // SKP falling due in each beat around the request, ACK and replay
    $display("tx_framer_tb: SKP phase sweep");
    for (int kind = 0; kind < 2; kind++) begin
      latency_min = 100;
      latency_max = 0;
      for (int target = 112; target < 124; target++) begin
        for (int extra = 0; extra < 4; extra++) begin
          int count_before;
          int start;
          while (!((u_framer.data_beats == 8'(target)) && (u_framer.block_kind == 2'd2))) step();
          step(extra);
          start = cycle + 1;
          if (kind == 0) begin
            count_before = acknak_received;
            ack_is_nak = 1'b0;
            ack_at = start;
            step(2);
            wait_acknak(count_before, "ACK");
            latency = last_acknak_cycle - (start + 1);
          end else begin
            count_before = stp_seen_count;
            replay_length = (extra % 2 == 0) ? 71 : 5 + (target % 60);
            replay_at = start;
            step(2);
            while ((stp_seen_count == count_before) && (cycle < start + 100)) step();
            if (stp_seen_count == count_before) fail("timeout waiting for the replayed TLP");
            latency = last_stp_cycle - (start + 3);
          end
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          step(20);
        end
      end
      $display("tx_framer_tb: %s latency with SKP falling due, min %0d max %0d", (kind == 0) ? "ACK" : "replay", latency_min, latency_max);
      if (latency_max > ((kind == 0) ? 8 : 6)) fail($sformatf("worst latency %0d with SKP falling due", latency_max));
    end
    drain(200);

    // Replay tries that start no replay: replay_pending high for one to three cycles, as for a NAK
    // of the newest TLP or a timer request whose entries an ACK purged before the try, and no
    // replayed line after it. Each try comes in another data beat, up to one in the SKP window.
    // Nothing is pending once the pulse has ended, so the interval after the one that holds the
    // pulse, and every later one on the idle link, must be the nominal 32 blocks (31 data blocks).
    $display("tx_framer_tb: replay tries without a replay");
    for (int attempt = 0; attempt < 6; attempt++) begin
      int target;
      int gaps_before;
      int waited;
      target = (attempt < 3) ? 20 + 40 * attempt : 118 + attempt;
      while (!((u_framer.data_beats == 8'(target)) && (u_framer.block_kind == 2'd2))) step();
      replay_pending = 1'b1;
      step(1 + attempt % 3);
      replay_pending = 1'b0;
      gaps_before = skp_gaps.size();
      waited = 0;
      while ((skp_gaps.size() < gaps_before + 3) && (waited < 1000)) begin
        step();
        waited++;
      end
      if (skp_gaps.size() < gaps_before + 3) begin
        fail($sformatf("no three SKP sets within 1000 cycles of replay try %0d", attempt));
      end else begin
        $display("tx_framer_tb: replay try %0d of %0d cycles in data beat %0d, then %0d, %0d and %0d data blocks between SKP",
                 attempt, 1 + attempt % 3, target, skp_gaps[gaps_before], skp_gaps[gaps_before + 1], skp_gaps[gaps_before + 2]);
        for (int index = gaps_before + 1; index < gaps_before + 3; index++) begin
          if (skp_gaps[index] != 31) fail($sformatf("%0d data blocks between SKP after replay try %0d, expected 31", skp_gaps[index], attempt));
        end
      end
    end
    drain(200);

    // Mixed traffic: every length, random DLLPs with refreshed values
    $display("tx_framer_tb: mixed traffic");
    refresh_requests = 1'b1;
    for (int count = 0; count < 400; count++) begin
      automatic framed_tlp tlp = make_tlp(5 + ($urandom() % 67), 1'b0);
      tlp.release_cycle = cycle + ($urandom() % 3 == 0 ? $urandom() % 40 : 0);
      source_queue.push_back(tlp);
      expected_queue.push_back(tlp);
    end
    while (source_queue.size() > 0) begin
      int pick;
      pick = $urandom() % 40;
      if ((pick == 0) && !ack_request && !nak_request) begin
        ack_is_nak = ($urandom() % 4 == 0);
        ack_at = cycle + 1;
      end else if (pick == 1) begin
        automatic int class_index = $urandom() % 3;
        if (!fc_request[class_index]) begin
          fc_header[class_index] = 8'($urandom());
          fc_data[class_index] = 12'($urandom());
          fc_request[class_index] = 1'b1;
        end
      end
      step();
    end
    drain(2000);
    step(100);
    if (fc_request != 3'b000) fail("UpdateFC requests not taken");
    check_confirmed();
    refresh_requests = 1'b0;
    $display("tx_framer_tb: %0d TLPs, %0d DLLPs, %0d SKP, data blocks between SKP %0d to %0d",
             tlps_received, dllps_received, skp_count, skp_gap_min, skp_gap_max);

    // Saturated 256-byte TLPs, without and with ACKs interleaved
    saturate = 1'b1;
    step(1000);
    for (int run = 0; run < 4; run++) begin
      bit with_acks;
      with_acks = (run == 3);
      step($urandom() % 100);
      fc_wait_max = 0;
      $display("tx_framer_tb: saturated traffic %s", with_acks ? "with ACKs" : "without ACKs");
      window_start = cycle;
      avoidable_before = avoidable_idle;
      forced_before = forced_idle;
      tlp_dwords_before = tlp_dwords_received;
      dllps_before = dllps_received;
      in_window = 1'b1;
      while (cycle < window_start + 6500) begin
        if (with_acks && ($urandom() % 18 == 0) && !ack_request) begin
          ack_is_nak = 1'b0;
          ack_at = cycle + 1;
        end
        if (with_acks && ($urandom() % 200 == 0)) begin
          automatic int class_index = $urandom() % 3;
          if (!fc_request[class_index]) begin
            fc_header[class_index] = 8'($urandom());
            fc_data[class_index] = 12'($urandom());
            fc_request[class_index] = 1'b1;
          end
        end
        step();
      end
      in_window = 1'b0;
      figure = 128.0 * 64.0 / 65.0 - 32.0 * real'(avoidable_idle - avoidable_before) / 6500.0;
      $display("tx_framer_tb: avoidable IDL dwords %0d, forced IDL dwords %0d, DLLPs %0d, lane bits per cycle %.2f, TLP bits per cycle %.2f",
               avoidable_idle - avoidable_before, forced_idle - forced_before, dllps_received - dllps_before, figure,
               32.0 * real'(tlp_dwords_received - tlp_dwords_before) / 6500.0);
      if (avoidable_idle != avoidable_before) fail("avoidable IDL under saturated traffic");
      if (with_acks) begin
        $display("tx_framer_tb: longest UpdateFC wait %0d cycles", fc_wait_max);
        if (fc_wait_max > 64) fail("UpdateFC waited more than 64 cycles");
      end
    end
    saturate = 1'b0;
    drain(3000);

    // SKP must come within the limit while deferral is held
    $display("tx_framer_tb: deferral held");
    skp_gap_max = 0;
    defer_hold = 1'b1;
    for (int count = 0; count < 60; count++) begin
      automatic framed_tlp tlp = make_tlp(5 + ($urandom() % 67), 1'b0);
      tlp.release_cycle = cycle + 20 * count;
      source_queue.push_back(tlp);
      expected_queue.push_back(tlp);
    end
    step(1200);
    drain(1000);
    for (int count = 0; count < 60; count++) begin
      replay_length = MAX_FRAMED_DWORDS;
      replay_at = cycle + 1;
      step(30 + ($urandom() % 16));
    end
    defer_hold = 1'b0;
    drain(2000);
    $display("tx_framer_tb: data blocks between SKP up to %0d", skp_gap_max);
    if (skp_gap_max > SKP_MAX_BLOCKS - 1) fail($sformatf("%0d data blocks between SKP with deferral held", skp_gap_max));

    // Leave L0 during traffic, then enter again
    $display("tx_framer_tb: L0 exit and entry");
    for (int count = 0; count < 20; count++) begin
      automatic framed_tlp tlp = make_tlp((count % 2 == 0) ? 70 : 5 + ($urandom() % 67), 1'b0);
      source_queue.push_back(tlp);
      expected_queue.push_back(tlp);
    end
    while (!((source_line >= 2) && (source_queue.size() > 0) && (source_queue[0].dwords.size() > 40))) step();
    link_l0 = 1'b0;
    decoder_reset = 1'b1;
    step(5);
    for (int count = 0; count < 30; count++) begin
      if (lane_tx_data != '0) fail("lane outputs not 0 after leaving L0");
      step();
    end
    allow_loss = 1'b1;
    eieos_before = decoded_eieos;
    sds_before = decoded_sds;
    enter_l0();
    drain(3000);
    if ((decoded_eieos != eieos_before + 1) || (decoded_sds != sds_before + 1)) fail("EIEOS and SDS not sent on L0 re-entry");
    if (skp_gap_max > SKP_MAX_BLOCKS - 1) fail($sformatf("%0d data blocks between SKP", skp_gap_max));
    if (skp_count == 0) fail("no SKP seen");
    check_confirmed();
    $display("tx_framer_tb: %0d TLPs, %0d DLLPs, %0d SKP, data blocks between SKP %0d to %0d",
             tlps_received, dllps_received, skp_count, skp_gap_min, skp_gap_max);

    finished = 1'b1;
    $finish(0);
  end

  // Report last, after the simulator's own lines
  final begin
    if (!finished) $display("FAIL (run cut short)");
    else if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
  end

  // Stop a hung run
  initial begin
    #5000000;
    $display("tx_framer_tb: timeout");
    $finish(0);
  end

endmodule
