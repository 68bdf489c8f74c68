// Receive framer

module rx_framer
  import link_pkg::*;
  import link_crc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             link_l0,

  // Deskewed data-block beats
  input  logic             rxb_valid,
  input  logic [127:0]     rxb_data,
  input  logic             rxb_block_start,
  input  logic             rxb_block_end,
  input  logic             rxb_sds,
  input  logic             rxb_error,
  input  logic             rxb_aligned,

  // TLP dwords in link position
  output logic             rxf_valid,
  output logic [127:0]     rxf_data,
  output logic [3:0]       rxf_dword_valid,
  output logic [3:0]       rxf_stp,
  output logic [3:0]       rxf_lcrc,
  output logic [3:0]       rxf_tlp_dword,
  output logic [3:0]       rxf_tlp_first,
  output logic [3:0]       rxf_tlp_last,
  output logic             rxf_abort,

  // DLLPs in link order, slot 0 first. Bits 47:32 hold the CRC-16 check,
  // zero for a good DLLP, in place of the CRC field.
  output logic [1:0]       rxf_dllp_valid,
  output logic [1:0][47:0] rxf_dllp,

  output logic             rx_framing_error
);

  // Token decode of one dword
  logic [3:0]      token_stp;
  logic [3:0]      token_sdp;
  logic [3:0]      token_idl;
  logic [3:0]      token_edb;
  logic [3:0]      token_eds;
  logic [3:0][6:0] token_length;
  logic [3:0][6:0] token_after;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [31:0] word;
      logic [10:0] length;
      logic [4:0]  check;
      word = rxb_data[32*position +: 32];
      length = {word[14:8], word[7:4]};
      check = stp_check_bits(length);
      token_eds[position] = (word == TOKEN_EDS);
      token_stp[position] = (word[3:0] == 4'hF) && !token_eds[position]
                            && (word[19:16] == check[3:0]) && (word[15] == check[4])
                            && (length >= 11'(MIN_FRAMED_DWORDS)) && (length <= 11'(MAX_FRAMED_DWORDS));
      token_sdp[position] = (word[15:0] == TOKEN_SDP);
      token_idl[position] = (word == TOKEN_IDL);
      token_edb[position] = (word == TOKEN_EDB);
      token_length[position] = length[6:0];
      token_after[position] = length[6:0] - 7'd4 + 7'(position);
    end
  end

  // CRC-16 check terms. The CRC is affine, so the check of an SDP dword and
  // the dword behind it is the XOR of a term from each, and it is zero for a
  // good DLLP.
  logic [3:0][15:0] crc_head;
  logic [3:0][15:0] crc_tail;
  logic [2:0]       pair_good;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [31:0] word;
      word = rxb_data[32*position +: 32];
      crc_head[position] = dllp_crc16({16'h0, word[31:16]});
      crc_tail[position] = dllp_crc16({word[15:0], 16'h0}) ^ dllp_crc16(32'h0) ^ word[31:16];
    end
    for (int position = 0; position < 3; position++) begin
      pair_good[position] = ((crc_head[position] ^ crc_tail[position + 1]) == 16'h0);
    end
  end

  // Token walk in link order from the first dword outside the open TLP. Every
  // start is walked in stage 1, and stage 2 picks one by the carried state.
  typedef struct packed {
    logic [3:0]      stp;
    logic [3:0]      body;
    logic [3:0]      first;
    logic [3:0]      last;
    logic            error;
    logic            stp_seen;
    logic [1:0]      stp_position;
    logic            sdp_open;
    logic [1:0]      dllp_found;
    logic [1:0][1:0] dllp_position;
    logic [6:0]      remaining;
  } walk_t;

  function automatic walk_t token_walk(input int start, input logic sdp_in, input logic edb_in,
                                       input logic [3:0] stp, input logic [3:0] sdp, input logic [3:0] idl,
                                       input logic [3:0] edb, input logic [3:0] eds, input logic block_end,
                                       input logic [3:0][6:0] length, input logic [3:0][6:0] after);
    walk_t walk;
    logic  edb_here;
    walk = '0;
    walk.sdp_open = sdp_in;
    edb_here = edb_in;
    for (int position = 0; position < 4; position++) begin
      if (position < start || walk.error) begin
        // inside the open TLP, or discarded after a token error
      end else if (walk.stp_seen) begin
        // TLP started in this beat, never shorter than the rest of it
        walk.body[position] = 1'b1;
        walk.first[position] = (2'(position) == walk.stp_position + 2'd1);
        walk.last[position] = (length[walk.stp_position] == 7'(position + 2) - 7'(walk.stp_position));
      end else if (walk.sdp_open) begin
        walk.sdp_open = 1'b0;
        if (walk.dllp_found[0]) begin
          walk.dllp_found[1] = 1'b1;
          walk.dllp_position[1] = 2'(position);
        end else begin
          walk.dllp_found[0] = 1'b1;
          walk.dllp_position[0] = 2'(position);
        end
      end else if (stp[position]) begin
        walk.stp_seen = 1'b1;
        walk.stp_position = 2'(position);
        walk.stp[position] = 1'b1;
        walk.remaining = after[position];
      end else if (sdp[position]) begin
        walk.sdp_open = 1'b1;
      end else if (idl[position]) begin
        // idle
      end else if (edb[position] && edb_here) begin
        // nullified TLP, already judged by its inverted LCRC
      end else if (eds[position] && (position == 3) && block_end) begin
        // end of data stream before an ordered set
      end else begin
        walk.error = 1'b1;
      end
      if (position >= start) begin
        edb_here = 1'b0;
      end
    end
    return walk;
  endfunction

  // Walk every start. EDB may follow an LCRC at the end of the open TLP.
  walk_t walk_start;
  walk_t walk_after_sdp;
  walk_t walk_after_lcrc;
  walk_t walk_after_1;
  walk_t walk_after_2;
  walk_t walk_after_3;

  assign walk_start = token_walk(0, 1'b0, 1'b0, token_stp, token_sdp, token_idl, token_edb, token_eds,
                                 rxb_block_end, token_length, token_after);
  assign walk_after_sdp = token_walk(0, 1'b1, 1'b0, token_stp, token_sdp, token_idl, token_edb, token_eds,
                                     rxb_block_end, token_length, token_after);
  assign walk_after_lcrc = token_walk(0, 1'b0, 1'b1, token_stp, token_sdp, token_idl, token_edb, token_eds,
                                      rxb_block_end, token_length, token_after);
  assign walk_after_1 = token_walk(1, 1'b0, 1'b1, token_stp, token_sdp, token_idl, token_edb, token_eds,
                                   rxb_block_end, token_length, token_after);
  assign walk_after_2 = token_walk(2, 1'b0, 1'b1, token_stp, token_sdp, token_idl, token_edb, token_eds,
                                   rxb_block_end, token_length, token_after);
  assign walk_after_3 = token_walk(3, 1'b0, 1'b1, token_stp, token_sdp, token_idl, token_edb, token_eds,
                                   rxb_block_end, token_length, token_after);

  // Stage 1 registers
  logic            s1_valid;
  logic            s1_valid_copy;
  logic [127:0]    s1_data;
  logic            s1_block_start;
  logic            s1_sds;
  logic            s1_error;
  logic            s1_aligned;
  logic            s1_l0;
  walk_t           s1_walk_start;
  walk_t           s1_walk_after_sdp;
  walk_t           s1_walk_after_lcrc;
  walk_t           s1_walk_after_1;
  walk_t           s1_walk_after_2;
  walk_t           s1_walk_after_3;
  logic [2:0]      s1_pair_good;
  logic [15:0]     s1_head_last;
  logic [15:0]     s1_tail_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_valid_copy <= 1'b0;
      s1_sds <= 1'b0;
      s1_error <= 1'b0;
      s1_aligned <= 1'b0;
      s1_l0 <= 1'b0;
    end else begin
      s1_valid <= rxb_valid;
      s1_valid_copy <= rxb_valid;
      s1_sds <= rxb_sds;
      s1_error <= rxb_error;
      s1_aligned <= rxb_aligned;
      s1_l0 <= link_l0;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= rxb_data;
    s1_block_start <= rxb_block_start;
    s1_walk_start <= walk_start;
    s1_walk_after_sdp <= walk_after_sdp;
    s1_walk_after_lcrc <= walk_after_lcrc;
    s1_walk_after_1 <= walk_after_1;
    s1_walk_after_2 <= walk_after_2;
    s1_walk_after_3 <= walk_after_3;
    s1_pair_good <= pair_good;
    s1_head_last <= crc_head[3];
    s1_tail_first <= crc_tail[0];
  end

  // Stream state carried between beats
  logic        active;
  logic [6:0]  remaining;
  logic        first_pending;
  logic        sdp_pending;
  logic [15:0] sdp_bytes;
  logic [15:0] sdp_head;
  logic        edb_allowed;
  logic        expect_block_start;

  // Beat-level checks
  logic stream_open;
  logic restart;
  logic beat_error;
  logic link_drop;
  logic parse;

  assign stream_open = (remaining != 7'd0) || sdp_pending;
  assign restart = s1_l0 && s1_sds && s1_aligned;
  assign link_drop = active && !s1_l0;
  assign beat_error = active && s1_l0
                      && (s1_error || !s1_aligned
                          || (s1_valid && expect_block_start && !s1_block_start)
                          || (s1_sds && stream_open));
  assign parse = active && s1_l0 && s1_valid && !beat_error && !s1_sds;

  // Pick the walk for the carried state
  walk_t walk;

  always_comb begin
    case (remaining)
      7'd0: walk = sdp_pending ? s1_walk_after_sdp : (edb_allowed ? s1_walk_after_lcrc : s1_walk_start);
      7'd1: walk = s1_walk_after_1;
      7'd2: walk = s1_walk_after_2;
      7'd3: walk = s1_walk_after_3;
      default: walk = '0;
    endcase
  end

  // Dword roles
  logic [3:0]       role_stp;
  logic [3:0]       role_lcrc;
  logic [3:0]       role_body;
  logic [3:0]       role_first;
  logic [3:0]       role_last;
  logic             token_error;
  logic             stp_seen;
  logic [1:0]       stp_position;
  logic             sdp_open;
  logic             after_lcrc;
  logic [1:0]       dllp_found;
  logic [1:0][47:0] dllp_found_bytes;
  logic [3:0]       close_good;

  // CRC check of a DLLP whose second dword is at each position
  assign close_good = {s1_pair_good, (sdp_head ^ s1_tail_first) == 16'h0};

  always_comb begin
    role_stp = walk.stp;
    role_lcrc = '0;
    role_body = walk.body;
    role_first = walk.first;
    role_last = walk.last;
    token_error = walk.error;
    stp_seen = walk.stp_seen;
    stp_position = walk.stp_position;
    sdp_open = walk.sdp_open;
    after_lcrc = (remaining == 7'd4);
    dllp_found = walk.dllp_found;

    // Open TLP from an earlier beat
    for (int position = 0; position < 4; position++) begin
      if (remaining == 7'(position + 1)) begin
        role_lcrc[position] = 1'b1;
      end else if (remaining > 7'(position)) begin
        role_body[position] = 1'b1;
        role_first[position] = first_pending && (position == 0);
        role_last[position] = (remaining == 7'(position + 2));
      end
    end

    // DLLP bytes, with the CRC field replaced by the check: zero when good
    for (int slot = 0; slot < 2; slot++) begin
      logic [1:0]  position;
      logic [15:0] first_bytes;
      position = walk.dllp_position[slot];
      case (position)
        2'd0: first_bytes = sdp_bytes;
        2'd1: first_bytes = s1_data[31:16];
        2'd2: first_bytes = s1_data[63:48];
        default: first_bytes = s1_data[95:80];
      endcase
      dllp_found_bytes[slot] = {15'h0, !close_good[position], s1_data[32*position +: 16], first_bytes};
    end
  end

  // Remaining TLP dwords after this beat
  logic [6:0] remaining_next;

  // Only one of the two terms can be nonzero
  assign remaining_next = ((remaining > 7'd4) ? remaining - 7'd4 : 7'd0) | walk.remaining;

  // Stream state update
  logic framing_error;
  logic stream_stop;

  assign framing_error = beat_error || (parse && token_error);
  assign stream_stop = framing_error || link_drop || restart;

  // The carried state is left as it is after a token error, because the
  // stream stops and SDS clears it before it is used again. This keeps the
  // walk over the beat out of its load enables.
  logic state_clear;

  assign state_clear = beat_error || link_drop || restart;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (stream_stop) begin
      active <= restart;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
      first_pending <= 1'b0;
      sdp_pending <= 1'b0;
      edb_allowed <= 1'b0;
      expect_block_start <= 1'b0;
    end else if (state_clear) begin
      remaining <= '0;
      first_pending <= 1'b0;
      sdp_pending <= 1'b0;
      edb_allowed <= 1'b0;
      expect_block_start <= restart;
    end else if (parse) begin
      remaining <= remaining_next;
      first_pending <= stp_seen && (stp_position == 2'd3);
      sdp_pending <= sdp_open;
      edb_allowed <= after_lcrc;
      expect_block_start <= 1'b0;
    end
  end

  // An SDP left open at the end of a beat is always in its last dword. A copy
  // of s1_valid loads these flops, to keep them off the parse enable.
  always_ff @(posedge clk) begin
    if (s1_valid_copy) begin
      sdp_bytes <= s1_data[127:112];
      sdp_head <= s1_head_last;
    end
  end

  // Framer output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rxf_valid <= 1'b0;
      rxf_abort <= 1'b0;
      rxf_dllp_valid <= '0;
      rx_framing_error <= 1'b0;
    end else begin
      rxf_valid <= parse;
      rxf_abort <= (beat_error || link_drop) && (remaining != 7'd0);
      rxf_dllp_valid <= parse ? dllp_found : 2'b00;
      rx_framing_error <= framing_error;
    end
  end

  always_ff @(posedge clk) begin
    rxf_data <= s1_data;
    rxf_stp <= role_stp;
    rxf_lcrc <= role_lcrc;
    rxf_tlp_dword <= role_body;
    rxf_tlp_first <= role_first;
    rxf_tlp_last <= role_last;
    rxf_dword_valid <= role_stp | role_lcrc | role_body;
    rxf_dllp <= dllp_found_bytes;
  end

endmodule
