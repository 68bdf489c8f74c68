// Receive link layer testbench

module rx_framer_tb;
  import link_pkg::*;
  import link_crc_pkg::*;

  localparam int MAX_TLPS = 8192;
  localparam int MAX_DLLPS = 8192;
  localparam int MAX_BODY = 70;

  localparam int RESULT_GOOD = 0;
  localparam int RESULT_DUPLICATE = 1;
  localparam int RESULT_BAD = 2;
  localparam int RESULT_NULLIFIED = 3;

  localparam int ACTION_GAP = 0;
  localparam int ACTION_BEAT = 1;
  localparam int ACTION_SDS = 2;
  localparam int ACTION_ERROR = 3;
  localparam int ACTION_L0_LOW = 4;
  localparam int ACTION_L0_HIGH = 5;
  localparam int ACTION_RX_RESET = 6;
  localparam int ACTION_DL_RESET = 7;

  // Clock and resets
  logic clk = 1'b0;
  bit   running = 1'b1;

  // The clock stops at the end, so that the run ends on its own after PASS
  initial begin
    while (running) #1 clk = ~clk;
  end

  logic rx_core_reset;
  logic core_reset;
  logic dl_reset;
  logic link_l0;

  // Beats into the framer
  logic         rxb_valid;
  logic [127:0] rxb_data;
  logic         rxb_block_start;
  logic         rxb_block_end;
  logic         rxb_sds;
  logic         rxb_error;
  logic         rxb_aligned;

  // Framer to checks
  logic             rxf_valid;
  logic [127:0]     rxf_data;
  logic [3:0]       rxf_dword_valid;
  logic [3:0]       rxf_stp;
  logic [3:0]       rxf_lcrc;
  logic [3:0]       rxf_tlp_dword;
  logic [3:0]       rxf_tlp_first;
  logic [3:0]       rxf_tlp_last;
  logic             rxf_abort;
  logic [1:0]       rxf_dllp_valid;
  logic [1:0][47:0] rxf_dllp;
  logic             rx_framing_error;

  // Results
  logic        rx_tlp_result_valid;
  logic        rx_tlp_result_good;
  logic        rx_tlp_result_duplicate;
  logic        rx_tlp_result_bad;
  logic [11:0] rx_tlp_result_seq;
  logic [1:0]  rx_tlp_result_class;
  logic        rx_tlp_result_header;
  logic [7:0]  rx_tlp_result_data_credits;
  logic        rx_tlp_check_valid;
  logic        rx_tlp_check_error;
  logic [11:0] next_rcv_seq;
  logic        rx_bad_tlp;
  logic        rx_tlp_cut;

  // DLLP decode
  logic        dllp_ack_valid;
  logic        dllp_nak_valid;
  logic [11:0] dllp_ack_seq;
  logic        dllp_fc_valid;
  logic [1:0]  dllp_fc_kind;
  logic [1:0]  dllp_fc_class;
  logic [7:0]  dllp_fc_header;
  logic [11:0] dllp_fc_data;
  logic [1:0]  dllp_bad;

  // Receive bus
  logic         rx_tlp_valid;
  logic         rx_tlp_ready;
  logic [127:0] rx_tlp_data;
  logic         rx_tlp_sop;
  logic         rx_tlp_eop;
  logic [1:0]   rx_tlp_sop_dword;
  logic [1:0]   rx_tlp_eop_dword;
  logic         rx_tlp_error;
  logic         rx_beats_held;
  logic         rx_overflow;

  rx_framer u_framer (
    .clk, .reset(rx_core_reset), .link_l0,
    .rxb_valid, .rxb_data, .rxb_block_start, .rxb_block_end, .rxb_sds, .rxb_error, .rxb_aligned,
    .rxf_valid, .rxf_data, .rxf_dword_valid, .rxf_stp, .rxf_lcrc, .rxf_tlp_dword, .rxf_tlp_first,
    .rxf_tlp_last, .rxf_abort, .rxf_dllp_valid, .rxf_dllp, .rx_framing_error
  );

  rx_lcrc u_lcrc (
    .clk, .reset(rx_core_reset), .core_reset, .dl_reset,
    .rxf_valid, .rxf_data, .rxf_stp, .rxf_lcrc, .rxf_tlp_dword, .rxf_tlp_first, .rxf_abort,
    .rx_tlp_cut,
    .rx_tlp_result_valid, .rx_tlp_result_good, .rx_tlp_result_duplicate, .rx_tlp_result_bad,
    .rx_tlp_result_seq, .rx_tlp_result_class, .rx_tlp_result_header, .rx_tlp_result_data_credits,
    .rx_tlp_check_valid, .rx_tlp_check_error, .next_rcv_seq, .rx_bad_tlp
  );

  dllp_receiver u_dllp (
    .clk, .reset(rx_core_reset), .rxf_dllp_valid, .rxf_dllp,
    .dllp_ack_valid, .dllp_nak_valid, .dllp_ack_seq,
    .dllp_fc_valid, .dllp_fc_kind, .dllp_fc_class, .dllp_fc_header, .dllp_fc_data, .dllp_bad
  );

  rx_tlp_output u_output (
    .clk, .reset(core_reset), .rx_core_reset, .rx_core_reset_clocked(rx_core_reset),
    .rxf_valid, .rxf_data, .rxf_tlp_dword, .rxf_tlp_first, .rxf_tlp_last, .rxf_lcrc, .rxf_abort,
    .rx_tlp_check_valid, .rx_tlp_check_error, .rx_tlp_cut,
    .rx_tlp_valid, .rx_tlp_ready, .rx_tlp_data, .rx_tlp_sop, .rx_tlp_eop,
    .rx_tlp_sop_dword, .rx_tlp_eop_dword, .rx_tlp_error, .rx_beats_held, .rx_overflow
  );

  // Bookkeeping
  int cycle = 0;
  int errors = 0;
  int error_print_limit = 20;

  // Cycle number of the current clock edge, independent of process order
  always @(posedge clk) cycle <= now() + 1;

  function automatic int now();
    return int'(($time - 64'd1) / 64'd2);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors < error_print_limit) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // TLPs sent
  int          tlp_total = 0;
  logic [31:0] tlp_body [MAX_TLPS][MAX_BODY];
  int          tlp_length [MAX_TLPS];
  logic [11:0] tlp_seq [MAX_TLPS];
  bit          tlp_crc_bad [MAX_TLPS];
  bit          tlp_nullified [MAX_TLPS];
  bit          tlp_aborted [MAX_TLPS];
  bit          tlp_result_optional [MAX_TLPS];
  int          tlp_class [MAX_TLPS];
  int          tlp_credits [MAX_TLPS];
  int          tlp_lcrc_cycle [MAX_TLPS];
  int          result_order [$];

  // DLLPs sent
  int          dllp_total = 0;
  logic [31:0] dllp_word [MAX_DLLPS];
  bit          dllp_good [MAX_DLLPS];

  // Link stream before packing
  logic [31:0] stream_word [$];
  int          stream_lcrc [$];
  int          stream_dllp [$];
  int          stream_dwords = 0;
  int          open_tlp = -1;

  typedef struct {
    int           kind;
    int           length;
    logic [127:0] data;
    bit           block_start;
    bit           block_end;
    int           lcrc_id;
    int           dllp_id [2];
  } action_t;

  action_t actions [$];
  action_t driven [$];
  int      gap_percent = 0;

  // Expected DLLP decode
  typedef struct {
    int          cycle;
    bit          nak;
    logic [11:0] seq;
  } acknak_t;

  acknak_t     expect_acknak [$];
  logic [23:0] expect_fc [$];
  int          expect_bad_dllp = 0;
  int          seen_bad_dllp = 0;
  int          expect_framing = 0;
  int          seen_framing = 0;
  int          seen_overflow = 0;
  int          seen_bad_tlp = 0;
  int          expect_bad_tlp = 0;

  // Receiver model
  logic [11:0] model_next = 12'd0;
  logic [11:0] next_send_seq = 12'd0;
  bit          overflow_allowed = 1'b0;
  int          good_ids [$];
  int          nongood_count = 0;
  int          bus_error_count = 0;
  int          bus_good_count = 0;
  int          bus_missing_allowed = 0;
  logic [11:0] delivered_seq [$];
  int          watch_id = -1;
  int          watch_eop_cycle = -1;

  // Stream building
  function automatic void push_word(input logic [31:0] word, input int lcrc_id, input int dllp_id);
    stream_word.push_back(word);
    stream_lcrc.push_back(lcrc_id);
    stream_dllp.push_back(dllp_id);
  endfunction

  function automatic void pop_word();
    void'(stream_word.pop_back());
    void'(stream_lcrc.pop_back());
    void'(stream_dllp.pop_back());
  endfunction

  // A DLLP the receiver must discard, with no expectation attached
  function automatic void push_raw_dllp(input logic [31:0] bytes);
    push_word({bytes[15:0], TOKEN_SDP}, -1, -1);
    push_word({dllp_crc16(bytes), bytes[31:16]}, -1, -1);
  endfunction

  function automatic logic [31:0] header_dword0(input int data_dwords, input bit four_dword, input int kind, input bit digest);
    logic [2:0] format;
    logic [4:0] code;
    logic [9:0] length;
    length = 10'(data_dwords);
    format = {1'b0, data_dwords != 0, four_dword};
    case (kind)
      0: code = 5'b00000;
      1: code = 5'b01010;
      2: code = 5'b10011;
      3: code = 5'b00100;
      default: code = 5'b00010;
    endcase
    return {length[7:0], digest, 5'b0, length[9:8], 8'h00, format, code};
  endfunction

  // Class and credits by the interface rules
  function automatic int expected_class(input logic [31:0] word);
    logic [2:0] format;
    logic [4:0] code;
    format = word[7:5];
    code = word[4:0];
    if (code[4:1] == 4'b0101) return 2;
    if ((format[1] && code == 5'b00000) || code[4:3] == 2'b10) return 0;
    return 1;
  endfunction

  // Append one TLP; returns its id
  function automatic int add_tlp(input logic [11:0] seq, input int data_dwords, input bit four_dword,
                                 input int kind, input bit digest, input bit crc_bad, input bit nullify);
    int          id;
    int          length;
    logic [31:0] stp;
    logic [31:0] crc;
    logic [31:0] lcrc;
    id = tlp_total;
    tlp_total++;
    length = (four_dword ? 4 : 3) + data_dwords + (digest ? 1 : 0);
    tlp_body[id][0] = header_dword0(data_dwords, four_dword, kind, digest);
    tlp_body[id][1] = 32'(id);
    for (int index = 2; index < length; index++) begin
      tlp_body[id][index] = $urandom();
    end
    tlp_length[id] = length;
    tlp_seq[id] = seq;
    tlp_crc_bad[id] = crc_bad;
    tlp_nullified[id] = nullify;
    tlp_aborted[id] = 1'b0;
    tlp_result_optional[id] = 1'b0;
    tlp_class[id] = expected_class(tlp_body[id][0]);
    tlp_credits[id] = (data_dwords + 3) / 4;
    tlp_lcrc_cycle[id] = -1;

    stp = stp_token(11'(length + 2), seq);
    crc = lcrc_dword(LCRC_INIT, stp);
    for (int index = 0; index < length; index++) begin
      crc = lcrc_dword(crc, tlp_body[id][index]);
    end
    lcrc = lcrc_final(crc);
    if (crc_bad) lcrc = lcrc ^ (32'h1 << $urandom_range(31, 0));
    if (nullify) lcrc = ~lcrc;

    push_word(stp, -1, -1);
    for (int index = 0; index < length; index++) begin
      push_word(tlp_body[id][index], -1, -1);
    end
    push_word(lcrc, id, -1);
    if (nullify) push_word(TOKEN_EDB, -1, -1);
    result_order.push_back(id);
    open_tlp = -1;
    return id;
  endfunction

  // Append a DLLP
  function automatic int add_dllp(input logic [31:0] bytes, input bit corrupt);
    int          id;
    logic [15:0] crc;
    id = dllp_total;
    dllp_total++;
    crc = dllp_crc16(bytes);
    if (corrupt) crc = crc ^ 16'h0100;
    dllp_word[id] = bytes;
    dllp_good[id] = !corrupt;
    push_word({bytes[15:0], TOKEN_SDP}, -1, -1);
    push_word({crc, bytes[31:16]}, -1, id);
    return id;
  endfunction

  function automatic logic [31:0] acknak_bytes(input bit nak, input logic [11:0] seq);
    return {seq[7:0], 4'h0, seq[11:8], 8'h00, nak ? DLLP_NAK : DLLP_ACK};
  endfunction

  function automatic logic [31:0] flow_bytes(input logic [7:0] type_byte, input logic [7:0] header, input logic [11:0] data);
    return {data[7:0], header[1:0], 2'b00, data[11:8], 2'b00, header[7:2], type_byte};
  endfunction

  function automatic void add_idle(input int count);
    for (int index = 0; index < count; index++) push_word(TOKEN_IDL, -1, -1);
  endfunction

  // Pad to the last dword of a block and end the data stream there
  function automatic void add_eds();
    while (((stream_dwords + stream_word.size()) % 16) != 15) push_word(TOKEN_IDL, -1, -1);
    push_word(TOKEN_EDS, -1, -1);
  endfunction

  // Cut the stream into beats, with gaps and SKP holes
  function automatic void pack(input bit whole_blocks);
    action_t action;
    while (stream_word.size() >= 4) begin
      int beat_in_block;
      beat_in_block = (stream_dwords / 4) % 4;
      if ($urandom_range(99, 0) < gap_percent) begin
        action = '{kind: ACTION_GAP, length: 1, data: '0, block_start: 0, block_end: 0,
                   lcrc_id: -1, dllp_id: '{-1, -1}};
        actions.push_back(action);
      end
      action = '{kind: ACTION_BEAT, length: 1, data: '0, block_start: beat_in_block == 0,
                 block_end: beat_in_block == 3, lcrc_id: -1, dllp_id: '{-1, -1}};
      for (int position = 0; position < 4; position++) begin
        logic [31:0] word;
        int          lcrc_id;
        int          dllp_id;
        word = stream_word.pop_front();
        lcrc_id = stream_lcrc.pop_front();
        dllp_id = stream_dllp.pop_front();
        action.data[32*position +: 32] = word;
        if (lcrc_id >= 0) action.lcrc_id = lcrc_id;
        if (dllp_id >= 0) begin
          if (action.dllp_id[0] < 0) action.dllp_id[0] = dllp_id;
          else action.dllp_id[1] = dllp_id;
        end
      end
      stream_dwords += 4;
      actions.push_back(action);
      if (action.block_end && action.data[127:96] == TOKEN_EDS) begin
        action = '{kind: ACTION_GAP, length: $urandom_range(5, 3), data: '0, block_start: 0, block_end: 0,
                   lcrc_id: -1, dllp_id: '{-1, -1}};
        actions.push_back(action);
      end
    end
    if (whole_blocks && stream_word.size() != 0) begin
      add_idle(4 - stream_word.size());
      pack(1'b0);
    end
  endfunction

  function automatic void add_action(input int kind, input int length);
    action_t action;
    action = '{kind: kind, length: length, data: '0, block_start: 0, block_end: 0,
               lcrc_id: -1, dllp_id: '{-1, -1}};
    actions.push_back(action);
  endfunction

  // Start a data stream
  function automatic void start_stream();
    stream_word.delete();
    stream_lcrc.delete();
    stream_dllp.delete();
    stream_dwords = 0;
    add_action(ACTION_GAP, 2);
    add_action(ACTION_SDS, 1);
    add_action(ACTION_GAP, 1);
  endfunction

  // Drive one action list, with nonblocking writes like a register
  // verilator lint_off INITIALDLY
  task automatic run_actions();
    while (actions.size() != 0) begin
      action_t action;
      action = actions.pop_front();
      for (int repeat_index = 0; repeat_index < action.length; repeat_index++) begin
        @(posedge clk);
        rxb_valid <= (action.kind == ACTION_BEAT);
        rxb_data <= action.data;
        rxb_block_start <= action.block_start;
        rxb_block_end <= action.block_end;
        rxb_sds <= (action.kind == ACTION_SDS);
        rxb_error <= (action.kind == ACTION_ERROR);
        if (action.kind == ACTION_L0_LOW) link_l0 <= 1'b0;
        if (action.kind == ACTION_L0_HIGH) link_l0 <= 1'b1;
        rx_core_reset <= (action.kind == ACTION_RX_RESET);
        dl_reset <= (action.kind == ACTION_DL_RESET);
        if (action.kind == ACTION_DL_RESET) model_next = 12'd0;
        if (action.kind == ACTION_BEAT) driven.push_back(action);
      end
    end
    @(posedge clk);
    rxb_valid <= 1'b0;
    rxb_sds <= 1'b0;
    rxb_error <= 1'b0;
    rx_core_reset <= 1'b0;
    dl_reset <= 1'b0;
  endtask
  // verilator lint_on INITIALDLY

  // Expected decode of the DLLPs completing in one beat. ACKs and NAKs are taken in link order,
  // and a second one that names a sequence number before the first (modulo 4096) changes nothing.
  function automatic void expect_dllps(input action_t action);
    bit          ack_seen;
    bit          nak_seen;
    logic [11:0] acknak_seq;
    logic [11:0] seq;
    acknak_t     entry;
    ack_seen = 0;
    nak_seen = 0;
    acknak_seq = '0;
    for (int slot = 0; slot < 2; slot++) begin
      int          id;
      logic [7:0]  type_byte;
      id = action.dllp_id[slot];
      if (id < 0) continue;
      type_byte = dllp_word[id][7:0];
      if (!dllp_good[id]) begin
        expect_bad_dllp++;
      end else if (type_byte == DLLP_ACK || type_byte == DLLP_NAK) begin
        seq = {dllp_word[id][19:16], dllp_word[id][31:24]};
        if (!(ack_seen || nak_seen) || 12'(seq - acknak_seq) < 12'h800) begin
          acknak_seq = seq;
          if (type_byte == DLLP_NAK) nak_seen = 1;
          else ack_seen = 1;
        end
      end else if (type_byte[3:0] == 4'h0 && type_byte[5:4] != 2'b11 && type_byte[7:6] != 2'b00) begin
        logic [1:0] kind;
        kind = (type_byte[7:6] == 2'b01) ? 2'd1 : (type_byte[7:6] == 2'b11) ? 2'd2 : 2'd3;
        expect_fc.push_back({kind, type_byte[5:4], dllp_word[id][13:8], dllp_word[id][23:22],
                             dllp_word[id][19:16], dllp_word[id][31:24]});
      end else begin
        expect_bad_dllp++;
      end
    end
    if (nak_seen || ack_seen) begin
      entry.cycle = now() + 2;
      entry.nak = nak_seen;
      entry.seq = acknak_seq;
      expect_acknak.push_back(entry);
    end
  endfunction

  // Note when each beat reaches the framer
  always @(posedge clk) begin
    if (rxb_valid) begin
      action_t action;
      if (driven.size() == 0) begin
        fail("beat without an action");
      end else begin
        action = driven.pop_front();
        if (action.lcrc_id >= 0) tlp_lcrc_cycle[action.lcrc_id] = now();
        expect_dllps(action);
      end
    end
  end

  // Flops hold their start values until the first reset edge, so the
  // monitors wait for the end of the first reset
  bit monitors_on = 1'b0;

  // Check each TLP result against the receiver model
  always @(posedge clk) begin
    if (monitors_on && rx_tlp_result_valid) begin
      int id;
      int expected;
      int seen;
      if (result_order.size() == 0) begin
        fail("result without a TLP");
      end else begin
        id = result_order.pop_front();
        if (tlp_result_optional[id] && cut_cause != CUT_RESET && rx_tlp_result_bad) begin
          // closed on the link, perhaps before its first dword reached the bus
          tlp_aborted[id] = 1'b1;
          bus_missing_allowed++;
        end
        if (tlp_aborted[id]) expected = RESULT_BAD;
        else if (tlp_nullified[id]) expected = RESULT_NULLIFIED;
        else if (tlp_crc_bad[id]) expected = RESULT_BAD;
        else if (tlp_seq[id] == model_next) expected = RESULT_GOOD;
        else if ((12'(model_next - tlp_seq[id]) != 0) && (12'(model_next - tlp_seq[id]) <= 12'd2048)) expected = RESULT_DUPLICATE;
        else expected = RESULT_BAD;
        if (rx_tlp_result_good) seen = RESULT_GOOD;
        else if (rx_tlp_result_duplicate) seen = RESULT_DUPLICATE;
        else if (rx_tlp_result_bad) seen = RESULT_BAD;
        else seen = RESULT_NULLIFIED;
        if (rx_tlp_result_good + rx_tlp_result_duplicate + rx_tlp_result_bad > 1) fail("result flags not exclusive");
        if (overflow_allowed && expected == RESULT_GOOD && seen == RESULT_BAD) expected = RESULT_BAD;
        if (expected != seen) fail($sformatf("TLP %0d seq %0d result %0d, expected %0d", id, tlp_seq[id], seen, expected));
        if (rx_tlp_result_seq != tlp_seq[id]) fail($sformatf("TLP %0d result seq %0d", id, rx_tlp_result_seq));
        if (!tlp_aborted[id] && tlp_lcrc_cycle[id] + 4 != now()) begin
          fail($sformatf("TLP %0d result at cycle %0d, LCRC beat at %0d", id, now() - 1, tlp_lcrc_cycle[id]));
        end
        if (seen == RESULT_GOOD) begin
          if (rx_tlp_result_class != 2'(tlp_class[id]) || rx_tlp_result_data_credits != 8'(tlp_credits[id])
              || !rx_tlp_result_header) begin
            fail($sformatf("TLP %0d class %0d credits %0d, expected %0d %0d, header %h", id, rx_tlp_result_class,
                           rx_tlp_result_data_credits, tlp_class[id], tlp_credits[id], tlp_body[id][0]));
          end
          model_next = model_next + 12'd1;
          good_ids.push_back(id);
        end else begin
          nongood_count++;
        end
        if (!tlp_aborted[id] && !tlp_nullified[id] && (tlp_crc_bad[id] || expected == RESULT_BAD) && !overflow_allowed) begin
          expect_bad_tlp++;
        end
      end
    end
  end

  // Rebuild TLPs from the receive bus
  logic [31:0] bus_tlp [$];
  bit          bus_open = 1'b0;

  function automatic void bus_tlp_end(input bit error);
    if (error) begin
      bus_error_count++;
    end else begin
      bus_good_count++;
      if (good_ids.size() == 0) begin
        fail("error-free TLP on the bus without a good result");
      end else begin
        int id;
        id = good_ids.pop_front();
        delivered_seq.push_back(tlp_seq[id]);
        if (id == watch_id) watch_eop_cycle = now();
        if (bus_tlp.size() != tlp_length[id]) begin
          fail($sformatf("TLP %0d length %0d on the bus, sent %0d", id, bus_tlp.size(), tlp_length[id]));
        end else begin
          for (int index = 0; index < tlp_length[id]; index++) begin
            if (bus_tlp[index] != tlp_body[id][index]) begin
              fail($sformatf("TLP %0d dword %0d differs", id, index));
              break;
            end
          end
        end
      end
    end
    bus_tlp.delete();
  endfunction

  always @(posedge clk) begin
    if (monitors_on && rx_tlp_valid && rx_tlp_ready) begin
      int first;
      int last;
      if (!rx_tlp_sop && !bus_open) fail("bus beat outside a TLP");
      if (rx_tlp_sop && rx_tlp_eop && rx_tlp_eop_dword < rx_tlp_sop_dword) begin
        if (!bus_open) fail("eop without an open TLP");
        for (int position = 0; position <= int'(rx_tlp_eop_dword); position++) bus_tlp.push_back(rx_tlp_data[32*position +: 32]);
        bus_tlp_end(rx_tlp_error);
        for (int position = int'(rx_tlp_sop_dword); position < 4; position++) bus_tlp.push_back(rx_tlp_data[32*position +: 32]);
        bus_open = 1'b1;
      end else begin
        if (rx_tlp_sop && bus_open) fail("sop inside an open TLP");
        first = rx_tlp_sop ? int'(rx_tlp_sop_dword) : 0;
        last = rx_tlp_eop ? int'(rx_tlp_eop_dword) : 3;
        for (int position = first; position <= last; position++) bus_tlp.push_back(rx_tlp_data[32*position +: 32]);
        if (rx_tlp_eop) begin
          bus_tlp_end(rx_tlp_error);
          bus_open = 1'b0;
        end else begin
          bus_open = 1'b1;
        end
      end
    end
  end

  // The bus stays quiet from the second cycle of a receive reset
  bit reset_previous = 1'b0;

  always @(posedge clk) begin
    if (rx_core_reset && reset_previous && rx_tlp_valid && !core_reset) fail("rx_tlp_valid during receive reset");
    reset_previous = rx_core_reset;
  end

  // From the second cycle of a receive reset nothing more is written, so a beat that leaves after
  // the reset and before the next framer beat must have shown on rx_beats_held all along
  bit held_reset_previous = 1'b0;
  bit held_gap = 1'b0;

  always @(posedge clk) begin
    if (core_reset) held_gap = 1'b0;
    else if (rx_core_reset && held_reset_previous && !rx_beats_held) held_gap = 1'b1;
    else if (!rx_core_reset && rxf_valid) held_gap = 1'b0;
    if (!rx_core_reset && held_gap && rx_tlp_valid && rx_tlp_ready) begin
      fail("beat kept over a receive reset with rx_beats_held low during the reset");
      held_gap = 1'b0;
    end
    held_reset_previous = rx_core_reset;
  end

  // Check DLLP decode
  always @(posedge clk) begin
    if (!monitors_on) begin
      // start values before the first reset edge
    end else if (dllp_ack_valid || dllp_nak_valid) begin
      if (expect_acknak.size() == 0) begin
        fail("unexpected ACK or NAK");
      end else begin
        acknak_t entry;
        entry = expect_acknak.pop_front();
        if (entry.nak != dllp_nak_valid || entry.seq != dllp_ack_seq || dllp_ack_valid == dllp_nak_valid) begin
          fail($sformatf("ACK/NAK %0d seq %0d, expected %0d seq %0d", dllp_nak_valid, dllp_ack_seq, entry.nak, entry.seq));
        end
        if (entry.cycle + 1 != now()) fail($sformatf("ACK/NAK at cycle %0d, expected %0d", now() - 1, entry.cycle));
      end
    end
    if (monitors_on && dllp_fc_valid) begin
      if (expect_fc.size() == 0) begin
        fail("unexpected flow control DLLP");
      end else begin
        logic [23:0] entry;
        entry = expect_fc.pop_front();
        if (entry != {dllp_fc_kind, dllp_fc_class, dllp_fc_header, dllp_fc_data}) begin
          fail($sformatf("flow control %h, expected %h", {dllp_fc_kind, dllp_fc_class, dllp_fc_header, dllp_fc_data}, entry));
        end
      end
    end
    if (monitors_on) begin
      seen_bad_dllp += int'(dllp_bad);
      if (rx_framing_error) seen_framing++;
      if (rx_overflow) seen_overflow++;
      if (rx_bad_tlp) seen_bad_tlp++;
    end
  end

  // Receive bus ready: random, held low, or behind a two-entry station
  int  ready_mode = 0;
  int  ready_low_left = 0;
  int  ready_high_count = 0;
  int  station_count = 0;
  int  station_low_left = 0;
  int  station_gap = 0;
  int  ready_holds = 0;
  bit  core_ready;

  // The skid buffer drains only in idle link cycles, so holds add up until the
  // tile has caught up. It has once it offers no beat in a cycle that follows one
  // with ready high.
  bit ready_previous = 1'b1;
  bit tile_caught_up = 1'b1;

  always @(posedge clk) begin
    if (!rx_tlp_ready) tile_caught_up <= 1'b0;
    else if (ready_previous && !rx_tlp_valid) tile_caught_up <= 1'b1;
    ready_previous <= rx_tlp_ready;
  end

  always @(posedge clk) begin
    case (ready_mode)
      0: rx_tlp_ready <= 1'b1;
      1: begin
        // bursts of up to RX_READY_LOW_MAX low cycles, at least 40 high cycles apart and
        // each after the tile has caught up with the last
        if (ready_low_left > 0) begin
          ready_low_left <= ready_low_left - 1;
          rx_tlp_ready <= 1'b0;
        end else if (ready_high_count >= 40 && tile_caught_up && $urandom_range(99, 0) < 3) begin
          ready_low_left <= $urandom_range(RX_READY_LOW_MAX, 1) - 1;
          ready_high_count <= 0;
          ready_holds <= ready_holds + 1;
          rx_tlp_ready <= 1'b0;
        end else begin
          ready_high_count <= ready_high_count + 1;
          rx_tlp_ready <= 1'b1;
        end
      end
      2: begin
        if (ready_low_left > 0) begin
          ready_low_left <= ready_low_left - 1;
          rx_tlp_ready <= 1'b0;
        end else begin
          rx_tlp_ready <= 1'b1;
        end
      end
      4: begin
        // exactly RX_READY_LOW_MAX low cycles every 200 cycles, at the tile
        if (ready_low_left > 0) begin
          ready_low_left <= ready_low_left - 1;
          rx_tlp_ready <= 1'b0;
        end else if (ready_high_count >= 199 - RX_READY_LOW_MAX) begin
          ready_low_left <= RX_READY_LOW_MAX - 1;
          ready_high_count <= 0;
          rx_tlp_ready <= 1'b0;
        end else begin
          ready_high_count <= ready_high_count + 1;
          rx_tlp_ready <= 1'b1;
        end
      end
      default: begin
        int count_next;
        core_ready = (station_low_left == 0);
        if (station_low_left > 0) begin
          station_low_left <= station_low_left - 1;
        end else if (station_gap >= 700) begin
          station_low_left <= RX_READY_LOW_MAX - 1;
          station_gap <= 0;
        end else begin
          station_gap <= station_gap + 1;
        end
        count_next = station_count + int'(rx_tlp_valid && rx_tlp_ready) - int'(core_ready && station_count != 0);
        station_count <= count_next;
        rx_tlp_ready <= (count_next < 2);
      end
    endcase
  end

  // Wait for the pipeline to drain and check the phase
  task automatic finish_phase(input string name);
    repeat (80) @(posedge clk);
    if (result_order.size() != 0) fail($sformatf("%s: %0d results missing", name, result_order.size()));
    if (expect_acknak.size() != 0) fail($sformatf("%s: %0d ACK/NAK missing", name, expect_acknak.size()));
    if (expect_fc.size() != 0) fail($sformatf("%s: %0d flow control DLLPs missing", name, expect_fc.size()));
    if (expect_bad_dllp != seen_bad_dllp) fail($sformatf("%s: %0d bad DLLPs, expected %0d", name, seen_bad_dllp, expect_bad_dllp));
    if (expect_framing != seen_framing) fail($sformatf("%s: %0d framing errors, expected %0d", name, seen_framing, expect_framing));
    if (!overflow_allowed && seen_overflow != 0) fail($sformatf("%s: %0d overflows", name, seen_overflow));
    if (!overflow_allowed && expect_bad_tlp != seen_bad_tlp) fail($sformatf("%s: %0d bad TLPs counted, expected %0d", name, seen_bad_tlp, expect_bad_tlp));
    if (good_ids.size() != 0) fail($sformatf("%s: %0d good TLPs missing on the bus", name, good_ids.size()));
    if (!overflow_allowed && bus_error_count + bus_missing_allowed < nongood_count) begin
      fail($sformatf("%s: %0d TLPs ended with error, %0d not good", name, bus_error_count, nongood_count));
    end
    if (bus_error_count > nongood_count) fail($sformatf("%s: %0d TLPs ended with error, only %0d not good", name, bus_error_count, nongood_count));
    if (bus_open) fail($sformatf("%s: TLP left open on the bus", name));
    if (next_rcv_seq != model_next) fail($sformatf("%s: NEXT_RCV_SEQ %0d, expected %0d", name, next_rcv_seq, model_next));
    $display("%s: %0d TLPs, %0d on the bus with error, %0d overflows, %0d framing errors, %0d errors so far",
             name, bus_good_count + bus_error_count, bus_error_count, seen_overflow, seen_framing, errors);
    expect_bad_dllp = 0;
    seen_bad_dllp = 0;
    expect_framing = 0;
    seen_framing = 0;
    seen_overflow = 0;
    expect_bad_tlp = 0;
    seen_bad_tlp = 0;
    nongood_count = 0;
    bus_error_count = 0;
    bus_good_count = 0;
    bus_missing_allowed = 0;
  endtask

  // Random traffic item
  function automatic void add_random_item(input int bad_percent);
    int choice;
    choice = $urandom_range(99, 0);
    if (choice < 55) begin
      int          data_dwords;
      bit          crc_bad;
      bit          nullify;
      logic [11:0] seq;
      int          id;
      data_dwords = ($urandom_range(3, 0) == 0) ? 0 : $urandom_range(MAX_PAYLOAD_DWORDS, 1);
      crc_bad = ($urandom_range(99, 0) < bad_percent);
      nullify = !crc_bad && ($urandom_range(99, 0) < bad_percent);
      seq = next_send_seq;
      if ($urandom_range(99, 0) < bad_percent) seq = seq - 12'($urandom_range(5, 1));
      id = add_tlp(seq, data_dwords, 1'($urandom_range(1, 0)), $urandom_range(4, 0), $urandom_range(9, 0) == 0, crc_bad, nullify);
      if (!crc_bad && !nullify && seq == next_send_seq) next_send_seq++;
    end else if (choice < 80) begin
      int kind;
      kind = $urandom_range(9, 0);
      if (kind < 3) void'(add_dllp(acknak_bytes(1'b0, 12'($urandom())), $urandom_range(99, 0) < bad_percent));
      else if (kind < 4) void'(add_dllp(acknak_bytes(1'b1, 12'($urandom())), $urandom_range(99, 0) < bad_percent));
      else if (kind < 9) begin
        logic [7:0] type_byte;
        case ($urandom_range(8, 0))
          0: type_byte = DLLP_INITFC1_P;
          1: type_byte = DLLP_INITFC1_NP;
          2: type_byte = DLLP_INITFC1_CPL;
          3: type_byte = DLLP_INITFC2_P;
          4: type_byte = DLLP_INITFC2_NP;
          5: type_byte = DLLP_INITFC2_CPL;
          6: type_byte = DLLP_UPDATEFC_P;
          7: type_byte = DLLP_UPDATEFC_NP;
          default: type_byte = DLLP_UPDATEFC_CPL;
        endcase
        void'(add_dllp(flow_bytes(type_byte, 8'($urandom()), 12'($urandom())), $urandom_range(99, 0) < bad_percent));
      end else begin
        void'(add_dllp({24'($urandom()), 8'h30}, 1'b0));
      end
    end else if (choice < 95) begin
      add_idle($urandom_range(3, 1));
    end else begin
      add_eds();
    end
  endfunction

  // One cut in the passage of a TLP and the TLP behind it, then the sender's
  // replay of both. Each sequence number must reach the bus whole exactly
  // once, and NEXT_RCV_SEQ must follow the good results.
  localparam int CUT_RESET = 0;
  localparam int CUT_LANE_ERROR = 1;
  localparam int CUT_LINK_CHANGE = 2;
  localparam int CUT_OVERFLOW = 3;

  int cut_cause = CUT_RESET;

  task automatic cut_trial(input int framed, input int alignment, input bit hold, input int cut_cycles,
                           input int offset, output bit first_counted, output bit after_eop);
    logic [11:0] first_seq;
    int          first_id;
    int          second_id;
    int          stp_beat;
    int          position;
    int          data_dwords;
    int          copies [2];
    int          cut_cycle;
    action_t     action;

    first_seq = model_next;
    delivered_seq.delete();
    start_stream();
    add_idle(alignment);
    stp_beat = stream_word.size() / 4;
    data_dwords = framed - 5;
    first_id = add_tlp(first_seq, data_dwords, 1'b0, data_dwords == 0 ? 3 : 0, 1'b0, 1'b0, 1'b0);
    second_id = add_tlp(first_seq + 12'd1, 3, 1'b0, 0, 1'b0, 1'b0, 1'b0);
    tlp_result_optional[first_id] = 1'b1;
    tlp_result_optional[second_id] = 1'b1;
    watch_id = first_id;
    watch_eop_cycle = -1;
    cut_cycle = -1;
    add_idle(8);
    pack(1'b1);

    // Cut offset cycles after the STP beat, behind the SDS actions
    position = 3 + stp_beat + offset;
    while (actions.size() < position) add_action(ACTION_GAP, 1);
    action = '{kind: ACTION_GAP, length: 1, data: '0, block_start: 0, block_end: 0,
               lcrc_id: -1, dllp_id: '{-1, -1}};
    case (cut_cause)
      CUT_RESET: begin
        action.kind = ACTION_RX_RESET;
        action.length = cut_cycles;
        actions.insert(position, action);
      end
      CUT_LANE_ERROR: begin
        action.kind = ACTION_ERROR;
        actions.insert(position, action);
        expect_framing++;
      end
      CUT_LINK_CHANGE: begin
        action.kind = ACTION_L0_HIGH;
        actions.insert(position, action);
        action.kind = ACTION_L0_LOW;
        action.length = cut_cycles;
        actions.insert(position, action);
      end
      default: begin
      end
    endcase

    fork
      run_actions();
      begin
        if (cut_cause == CUT_OVERFLOW) begin
          repeat (position + 1) @(posedge clk);
          ready_low_left = cut_cycles;
        end else begin
          wait (rx_core_reset || rxb_error || !link_l0);
        end
        cut_cycle = now();
      end
      if (hold) begin
        // hold ready low while the first TLP's eop waits in the skid buffer
        repeat (4 + stp_beat + framed / 4 + 2) @(posedge clk);
        ready_low_left = RX_READY_LOW_MAX;
      end
    join
    repeat (40) @(posedge clk);

    // A TLP cut ahead of its check gets no result
    while (result_order.size() != 0 && tlp_result_optional[result_order[0]]) begin
      void'(result_order.pop_front());
      nongood_count++;
      bus_missing_allowed++;
    end
    first_counted = (model_next != first_seq);
    after_eop = (watch_eop_cycle >= 0) && (cut_cycle > watch_eop_cycle);
    if (good_ids.size() != 0) fail($sformatf("cut at offset %0d: %0d good TLPs not delivered", offset, good_ids.size()));
    if (next_rcv_seq != model_next) fail($sformatf("cut at offset %0d: NEXT_RCV_SEQ %0d, expected %0d", offset, next_rcv_seq, model_next));
    if (bus_open) fail($sformatf("cut at offset %0d: TLP left open on the bus", offset));

    // Replay both from the sender's side
    start_stream();
    void'(add_tlp(first_seq, data_dwords, 1'b0, data_dwords == 0 ? 3 : 0, 1'b0, 1'b0, 1'b0));
    void'(add_tlp(first_seq + 12'd1, 3, 1'b0, 0, 1'b0, 1'b0, 1'b0));
    add_idle(4);
    pack(1'b1);
    run_actions();
    repeat (20) @(posedge clk);
    copies = '{0, 0};
    foreach (delivered_seq[index]) begin
      if (delivered_seq[index] == first_seq) copies[0]++;
      else if (delivered_seq[index] == first_seq + 12'd1) copies[1]++;
      else fail($sformatf("cut at offset %0d: seq %0d delivered", offset, delivered_seq[index]));
    end
    for (int index = 0; index < 2; index++) begin
      if (copies[index] != 1) begin
        fail($sformatf("cut %0d at offset %0d (framed %0d, alignment %0d, hold %0d): seq %0d delivered %0d times",
                       cut_cause, offset, framed, alignment, hold, first_seq + 12'(index), copies[index]));
      end
    end
    next_send_seq = model_next;
  endtask

  // Run the cut at every offset from before the STP to past the eop on the bus
  task automatic cut_sweep(input int framed, input int alignment, input bit hold, input int cut_cycles);
    int reached_eop;
    int first_counted_offset;
    int last_offset;
    reached_eop = 0;
    first_counted_offset = -99;
    last_offset = (alignment + framed + 3) / 4 + 12 + (hold ? RX_READY_LOW_MAX + 1 : 0);
    for (int offset = -1; offset <= last_offset; offset++) begin
      bit first_counted;
      bit after_eop;
      cut_trial(framed, alignment, hold, cut_cycles, offset, first_counted, after_eop);
      if (offset == -1 && first_counted && cut_cause != CUT_OVERFLOW) fail("TLP counted with the cut ahead of its STP");
      if (first_counted && first_counted_offset == -99) first_counted_offset = offset;
      if (after_eop) reached_eop++;
    end
    if (reached_eop == 0) fail($sformatf("framed %0d: no cut after the eop on the bus", framed));
    $display("  %0d framed dwords at dword %0d, hold %0d, cut %0d cycles: offsets -1 to %0d, counted from %0d, %0d after the eop",
             framed, alignment, hold, cut_cycles, last_offset, first_counted_offset, reached_eop);
  endtask

  // Link down in every cycle of three back-to-back TLPs behind a good one.
  // The framer sees link_l0 fall one cycle before dl_reset rises, as in the
  // tile. A TLP checked before the link went down is good and every later one
  // is cut, so RX_BAD_TLP counts none and NEXT_RCV_SEQ restarts at 0. The
  // result monitors stay off, because the model's NEXT_RCV_SEQ jumps to 0 at an
  // edge that races the result check.
  int link_down_bad_tlps = 0;

  always @(posedge clk) begin
    if (rx_bad_tlp && !monitors_on) link_down_bad_tlps++;
  end

  task automatic link_down_sweep();
    int counted_offsets;
    counted_offsets = 0;
    monitors_on = 1'b0;
    ready_mode = 0;
    gap_percent = 0;
    for (int offset = -2; offset <= 16; offset++) begin
      logic [11:0] first_seq;
      int          position;
      action_t     action;
      link_down_bad_tlps = 0;
      first_seq = next_rcv_seq;
      start_stream();
      void'(add_tlp(first_seq, 6, 1'b0, 0, 1'b0, 1'b0, 1'b0));
      position = 3 + stream_word.size() / 4 + offset;
      for (int index = 1; index <= 3; index++) void'(add_tlp(first_seq + 12'(index), 6, 1'b0, 0, 1'b0, 1'b0, 1'b0));
      add_idle(8);
      pack(1'b1);
      while (actions.size() < position) add_action(ACTION_GAP, 1);
      action = '{kind: ACTION_L0_HIGH, length: 1, data: '0, block_start: 0, block_end: 0,
                 lcrc_id: -1, dllp_id: '{-1, -1}};
      actions.insert(position, action);
      action.kind = ACTION_DL_RESET;
      action.length = 4;
      actions.insert(position, action);
      action.kind = ACTION_L0_LOW;
      action.length = 1;
      actions.insert(position, action);
      run_actions();
      repeat (40) @(posedge clk);
      if (link_down_bad_tlps != 0) begin
        fail($sformatf("link down at offset %0d: RX_BAD_TLP counted %0d", offset, link_down_bad_tlps));
        counted_offsets++;
      end
      if (next_rcv_seq != 12'd0) fail($sformatf("link down at offset %0d: NEXT_RCV_SEQ %0d", offset, next_rcv_seq));
      result_order.delete();
    end
    $display("  link down at offsets -2 to 16: RX_BAD_TLP counted at %0d", counted_offsets);
  endtask

  // Test sequence
  initial begin
    int id;
    logic [31:0] crc;

    rxb_valid = 0;
    rxb_data = '0;
    rxb_block_start = 0;
    rxb_block_end = 0;
    rxb_sds = 0;
    rxb_error = 0;
    rxb_aligned = 1;
    link_l0 = 1;
    dl_reset = 0;
    rx_core_reset = 1;
    core_reset = 1;
    rx_tlp_ready = 1;
    repeat (4) @(posedge clk);

    // Check that reset clears the bus markers, which matters with random start values
    if ({rx_tlp_valid, rx_tlp_sop, rx_tlp_eop, rx_tlp_sop_dword, rx_tlp_eop_dword, rx_tlp_error} !== 8'h00) begin
      fail($sformatf("bus outputs after reset: valid %b sop %b eop %b sop_dword %b eop_dword %b error %b",
                     rx_tlp_valid, rx_tlp_sop, rx_tlp_eop, rx_tlp_sop_dword, rx_tlp_eop_dword, rx_tlp_error));
    end
    rx_core_reset = 0;
    core_reset = 0;
    monitors_on = 1'b1;

    // Check the CRC package against zlib
    crc = lcrc_final(lcrc_dword(lcrc_dword(LCRC_INIT, 32'h34333231), 32'h38373635));
    if (crc != 32'h9AE0DAAF) fail($sformatf("LCRC of 12345678 is %h", crc));

    $display("phase 1: every framed length at every dword alignment");
    gap_percent = 10;
    start_stream();
    for (int length = 5; length <= MAX_FRAMED_DWORDS; length++) begin
      for (int alignment = 0; alignment < 4; alignment++) begin
        int body;
        int data_dwords;
        bit four_dword;
        bit digest;
        body = length - 2;
        four_dword = (body >= 4) && (length % 2 == 0);
        digest = (body - (four_dword ? 4 : 3) > 0) && (alignment == 3);
        data_dwords = body - (four_dword ? 4 : 3) - (digest ? 1 : 0);
        while (((stream_dwords + stream_word.size()) % 4) != alignment) add_idle(1);
        void'(add_tlp(next_send_seq, data_dwords, four_dword, data_dwords == 0 ? 3 : 0, digest, 1'b0, 1'b0));
        next_send_seq++;
      end
      if (length % 9 == 0) add_eds();
    end
    pack(1'b1);
    run_actions();
    finish_phase("phase 1");

    error_print_limit = errors + 10;
    $display("phase 2: random traffic with bad LCRC, nullified, duplicate TLPs and DLLPs");
    ready_mode = 1;
    gap_percent = 8;
    for (int item = 0; item < 1500; item++) add_random_item(6);
    pack(1'b1);
    run_actions();
    $display("phase 2: %0d ready holds of 1 to %0d cycles", ready_holds, RX_READY_LOW_MAX);
    if (ready_holds < 20) fail($sformatf("phase 2: only %0d ready holds", ready_holds));
    finish_phase("phase 2");

    $display("phase 2b: a second ready hold before the tile has caught up with the first");
    overflow_allowed = 1;
    ready_mode = 2;
    gap_percent = 0;

    // Send back-to-back TLPs with no idle dword, so that nothing drains between the holds
    for (int item = 0; item < 16; item++) begin
      void'(add_tlp(next_send_seq, 16, 1'b0, 0, 1'b0, 1'b0, 1'b0));
      next_send_seq++;
    end
    pack(1'b1);

    // Hold for the limit, and 40 cycles later for one cycle, which costs two
    fork
      run_actions();
      begin
        repeat (30) @(posedge clk);
        ready_low_left = RX_READY_LOW_MAX;
        repeat (RX_READY_LOW_MAX + 40) @(posedge clk);
        if (tile_caught_up) fail("phase 2b: tile caught up on a saturated link");
        ready_low_left = 1;
      end
    join
    repeat (40) @(posedge clk);
    if (seen_overflow == 0) fail("phase 2b: no overflow after two holds without a drain, so the cut went unchecked");
    finish_phase("phase 2b, holds added up");
    overflow_allowed = 0;

    // Replay from NEXT_RCV_SEQ with idle beats between the runs of TLPs
    next_send_seq = model_next;
    for (int item = 0; item < 8; item++) begin
      void'(add_tlp(next_send_seq, 16, 1'b0, 0, 1'b0, 1'b0, 1'b0));
      next_send_seq++;
    end
    add_idle(40);
    for (int item = 0; item < 10; item++) begin
      void'(add_tlp(next_send_seq, 16, 1'b0, 0, 1'b0, 1'b0, 1'b0));
      next_send_seq++;
    end
    pack(1'b1);

    // Hold for the limit twice, the second time after the tile has caught up
    fork
      run_actions();
      begin
        repeat (25) @(posedge clk);
        ready_low_left = RX_READY_LOW_MAX;
        repeat (RX_READY_LOW_MAX + 40) @(posedge clk);
        while (!tile_caught_up || !(rx_tlp_valid && rx_tlp_ready)) @(posedge clk);
        ready_low_left = RX_READY_LOW_MAX;
      end
    join
    finish_phase("phase 2b, drained between holds");
    ready_mode = 0;

    $display("phase 3: back to back TLPs and DLLPs, two DLLPs in a beat");
    ready_mode = 0;
    gap_percent = 0;
    for (int item = 0; item < 200; item++) begin
      void'(add_dllp(acknak_bytes(item % 7 == 0, 12'(item)), 1'b0));
      void'(add_dllp(flow_bytes(DLLP_UPDATEFC_P + 8'((item % 3) << 4), 8'(item), 12'(item * 3)), item % 11 == 0));
      if (item % 3 == 0) begin
        void'(add_tlp(next_send_seq, item % 5, 1'b0, 0, 1'b0, 1'b0, 1'b0));
        next_send_seq++;
      end
    end
    pack(1'b1);
    run_actions();
    finish_phase("phase 3");

    $display("phase 4: corrupted STP with an ACK DLLP hidden in the payload");
    void'(add_tlp(next_send_seq, 8, 1'b0, 0, 1'b0, 1'b0, 1'b0));
    next_send_seq++;
    push_word(stp_token(11'd20, next_send_seq) ^ 32'h00010000, -1, -1);
    // payload that parses as idle tokens and then an ACK DLLP
    add_idle(3);
    push_raw_dllp(acknak_bytes(1'b0, 12'h123));
    add_idle(6);
    push_raw_dllp(acknak_bytes(1'b1, 12'h456));
    add_idle(5);
    expect_framing = 1;
    pack(1'b1);
    start_stream();
    for (int item = 0; item < 20; item++) add_random_item(0);
    pack(1'b1);
    run_actions();
    finish_phase("phase 4");

    $display("phase 5: EDS away from the last dword, EDB without a TLP, STP longer than 71 dwords");
    for (int variant = 0; variant < 3; variant++) begin
      add_idle(1 + variant);
      void'(add_tlp(next_send_seq, 5, 1'b1, 0, 1'b0, 1'b0, 1'b0));
      next_send_seq++;
      add_idle(1);
      case (variant)
        0: begin
          while (((stream_dwords + stream_word.size()) % 16) != 14) add_idle(1);
          push_word(TOKEN_EDS, -1, -1);
        end
        1: push_word(TOKEN_EDB, -1, -1);
        default: push_word(stp_token(11'd72, 12'd0), -1, -1);
      endcase
      while ((stream_dwords + stream_word.size()) % 4 != 0) add_idle(1);
      push_raw_dllp(acknak_bytes(1'b0, 12'h321));
      add_idle(8);
      pack(1'b1);
      expect_framing++;
      start_stream();
    end
    for (int item = 0; item < 10; item++) add_random_item(0);
    pack(1'b1);
    run_actions();
    finish_phase("phase 5");

    $display("phase 6: lane error and link change in the middle of a TLP");
    for (int variant = 0; variant < 4; variant++) begin
      int data_dwords;
      add_idle(variant);
      void'(add_tlp(next_send_seq, 4, 1'b0, 0, 1'b0, 1'b0, 1'b0));
      next_send_seq++;
      data_dwords = 40;
      id = add_tlp(next_send_seq, data_dwords, 1'b1, 0, 1'b0, 1'b0, 1'b0);
      tlp_aborted[id] = 1'b1;
      // keep only the STP and part of the body
      repeat (20) begin
        pop_word();
      end
      while ((stream_dwords + stream_word.size()) % 4 != 0) begin
        pop_word();
      end
      pack(1'b0);
      if (variant % 2 == 0) begin
        add_action(ACTION_ERROR, 1);
        expect_framing++;
      end else begin
        add_action(ACTION_L0_LOW, 5);
        add_action(ACTION_L0_HIGH, 1);
      end
      start_stream();
    end
    for (int item = 0; item < 10; item++) add_random_item(0);
    pack(1'b1);
    run_actions();
    finish_phase("phase 6");

    $display("phase 7: receive-path reset in the middle of a TLP keeps NEXT_RCV_SEQ");
    void'(add_tlp(next_send_seq, 4, 1'b0, 0, 1'b0, 1'b0, 1'b0));
    next_send_seq++;
    id = add_tlp(next_send_seq, 60, 1'b1, 0, 1'b0, 1'b0, 1'b0);
    repeat (30) begin
      pop_word();
    end
    while ((stream_dwords + stream_word.size()) % 4 != 0) begin
      pop_word();
    end
    pack(1'b0);
    void'(result_order.pop_back());
    add_action(ACTION_RX_RESET, 24);
    start_stream();
    for (int item = 0; item < 30; item++) add_random_item(0);
    pack(1'b1);
    fork
      run_actions();
      begin
        // the bus stays quiet while the receive path is in reset
        wait (rx_core_reset);
        @(posedge clk);
        while (rx_core_reset) begin
          @(posedge clk);
          if (rx_tlp_valid && rx_core_reset) fail("rx_tlp_valid during receive reset");
        end
      end
    join
    nongood_count++;
    finish_phase("phase 7");

    $display("phase 8: ready held low past the skid buffer");
    overflow_allowed = 1;
    ready_mode = 2;
    gap_percent = 0;
    for (int item = 0; item < 120; item++) begin
      void'(add_tlp(next_send_seq, $urandom_range(64, 0), 1'b1, 0, 1'b0, 1'b0, 1'b0));
      next_send_seq++;
    end
    pack(1'b1);
    fork
      run_actions();
      begin
        repeat (100) @(posedge clk);
        ready_low_left = 45;
        repeat (300) @(posedge clk);
        ready_low_left = 33;
      end
    join
    repeat (100) @(posedge clk);
    if (seen_overflow == 0) fail("no overflow seen");
    finish_phase("phase 8");
    overflow_allowed = 0;

    $display("phase 9: sender replays after the NAK");
    // the sender resends from NEXT_RCV_SEQ, as after a NAK
    next_send_seq = model_next;
    for (int item = 0; item < 30; item++) begin
      void'(add_tlp(next_send_seq, $urandom_range(64, 0), 1'b0, 1, 1'b0, 1'b0, 1'b0));
      next_send_seq++;
    end
    pack(1'b1);
    run_actions();
    finish_phase("phase 9");

    $display("phase 9b: overflow on five-dword TLPs whose header and LCRC share a beat");
    overflow_allowed = 1;
    ready_mode = 2;
    for (int item = 0; item < 60; item++) begin
      while ((stream_dwords + stream_word.size()) % 4 != 3) add_idle(1);
      void'(add_tlp(next_send_seq, 0, 1'b0, 3, 1'b0, 1'b0, 1'b0));
      next_send_seq++;
    end
    pack(1'b1);
    fork
      run_actions();
      begin
        repeat (30) @(posedge clk);
        ready_low_left = 40;
      end
    join
    repeat (50) @(posedge clk);
    if (seen_overflow == 0) fail("no overflow seen");
    finish_phase("phase 9b");
    overflow_allowed = 0;
    ready_mode = 0;
    next_send_seq = model_next;

    $display("phase 10: saturated link, ready low for %0d cycles behind a two-entry station", RX_READY_LOW_MAX);
    ready_mode = 3;
    station_gap = 600;
    gap_percent = 0;
    for (int item = 0; item < 220; item++) begin
      void'(add_tlp(next_send_seq, MAX_PAYLOAD_DWORDS, 1'b1, 0, 1'b0, 1'b0, 1'b0));
      next_send_seq++;
      if (item % 8 == 7) add_eds();
    end
    gap_percent = 2;
    pack(1'b1);
    run_actions();
    finish_phase("phase 10");

    $display("phase 11: saturated link, ready low for %0d cycles at the tile", RX_READY_LOW_MAX);
    ready_mode = 4;
    for (int item = 0; item < 150; item++) begin
      void'(add_tlp(next_send_seq, $urandom_range(MAX_PAYLOAD_DWORDS, 0), 1'($urandom_range(1, 0)), 0, 1'b0, 1'b0, 1'b0));
      next_send_seq++;
      if (item % 12 == 11) add_eds();
    end
    gap_percent = 2;
    pack(1'b1);
    run_actions();
    finish_phase("phase 11");
    ready_mode = 0;

    $display("phase 12: link down resets NEXT_RCV_SEQ");
    add_action(ACTION_DL_RESET, 1);
    next_send_seq = 12'd0;
    start_stream();
    for (int item = 0; item < 20; item++) add_random_item(0);
    pack(1'b1);
    run_actions();
    // duplicate window edges: 2048 back is a duplicate, 2049 back is ahead
    void'(add_tlp(next_send_seq - 12'd2048, 2, 1'b0, 0, 1'b0, 1'b0, 1'b0));
    void'(add_tlp(next_send_seq - 12'd2049, 2, 1'b0, 0, 1'b0, 1'b0, 1'b0));
    void'(add_tlp(next_send_seq - 12'd1, 2, 1'b0, 0, 1'b0, 1'b0, 1'b0));
    void'(add_tlp(next_send_seq + 12'd1, 2, 1'b0, 0, 1'b0, 1'b0, 1'b0));
    void'(add_tlp(next_send_seq, 2, 1'b0, 0, 1'b0, 1'b0, 1'b0));
    next_send_seq++;
    pack(1'b1);
    run_actions();
    finish_phase("phase 12");

    $display("phase 13: receive reset in every cycle from a TLP's STP to its eop on the bus");
    ready_mode = 2;
    gap_percent = 0;
    cut_cause = CUT_RESET;
    cut_sweep(5, 3, 1'b0, 4);
    cut_sweep(20, 1, 1'b0, 24);
    cut_sweep(71, 0, 1'b0, 4);
    cut_sweep(21, 2, 1'b1, 4);
    cut_sweep(71, 3, 1'b1, 24);
    cut_sweep(8, 0, 1'b1, 4);
    cut_sweep(9, 0, 1'b1, 4);
    finish_phase("phase 13");

    $display("phase 14: lane error and link change in every cycle of a TLP's passage");
    cut_cause = CUT_LANE_ERROR;
    cut_sweep(5, 3, 1'b0, 1);
    cut_sweep(20, 1, 1'b1, 1);
    cut_sweep(71, 2, 1'b0, 1);
    cut_cause = CUT_LINK_CHANGE;
    cut_sweep(9, 0, 1'b0, 5);
    cut_sweep(20, 1, 1'b1, 5);
    cut_sweep(71, 3, 1'b0, 5);
    finish_phase("phase 14");

    $display("phase 15: skid overflow in every cycle of a TLP's passage");
    overflow_allowed = 1;
    cut_cause = CUT_OVERFLOW;
    cut_sweep(71, 0, 1'b0, 14);
    cut_sweep(40, 3, 1'b0, 12);
    cut_sweep(40, 1, 1'b1, 12);
    finish_phase("phase 15");
    overflow_allowed = 0;
    ready_mode = 0;

    $display("phase 16: link down in every cycle of three TLPs");
    link_down_sweep();

    running = 1'b0;
    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
  end

  // Watchdog
  initial begin
    #1000000;
    if (running) begin
      $display("FAIL (watchdog)");
      $finish(0);
    end
  end

endmodule
