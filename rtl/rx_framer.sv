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

  // DLLPs in link order, slot 0 first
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
    end
  end

  // Stage 1 registers
  logic            s1_valid;
  logic [127:0]    s1_data;
  logic            s1_block_start;
  logic            s1_block_end;
  logic            s1_sds;
  logic            s1_error;
  logic            s1_aligned;
  logic            s1_l0;
  logic [3:0]      s1_stp;
  logic [3:0]      s1_sdp;
  logic [3:0]      s1_idl;
  logic [3:0]      s1_edb;
  logic [3:0]      s1_eds;
  logic [3:0][6:0] s1_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_sds <= 1'b0;
      s1_error <= 1'b0;
      s1_aligned <= 1'b0;
      s1_l0 <= 1'b0;
    end else begin
      s1_valid <= rxb_valid;
      s1_sds <= rxb_sds;
      s1_error <= rxb_error;
      s1_aligned <= rxb_aligned;
      s1_l0 <= link_l0;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= rxb_data;
    s1_block_start <= rxb_block_start;
    s1_block_end <= rxb_block_end;
    s1_stp <= token_stp;
    s1_sdp <= token_sdp;
    s1_idl <= token_idl;
    s1_edb <= token_edb;
    s1_eds <= token_eds;
    s1_length <= token_length;
  end

  // Stream state carried between beats
  logic        active;
  logic [6:0]  remaining;
  logic        first_pending;
  logic        sdp_pending;
  logic [15:0] sdp_bytes;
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

  // Dword roles, walked in link order
  logic [3:0]       role_stp;
  logic [3:0]       role_lcrc;
  logic [3:0]       role_body;
  logic [3:0]       role_first;
  logic [3:0]       role_last;
  logic             token_error;
  logic             stp_seen;
  logic [1:0]       stp_position;
  logic             sdp_open;
  logic [15:0]      sdp_bytes_next;
  logic             after_lcrc;
  logic [1:0]       dllp_found;
  logic [1:0][47:0] dllp_found_bytes;

  always_comb begin
    role_stp = '0;
    role_lcrc = '0;
    role_body = '0;
    role_first = '0;
    role_last = '0;
    token_error = 1'b0;
    stp_seen = 1'b0;
    stp_position = 2'd0;
    sdp_open = sdp_pending;
    sdp_bytes_next = sdp_bytes;
    after_lcrc = edb_allowed;
    dllp_found = '0;
    dllp_found_bytes = '0;

    for (int position = 0; position < 4; position++) begin
      logic [31:0] word;
      logic        lcrc_here;
      word = s1_data[32*position +: 32];
      lcrc_here = 1'b0;

      if (token_error) begin
        // discard the rest of the beat
      end else if (remaining > 7'(position)) begin
        // open TLP from an earlier beat
        if (remaining == 7'(position + 1)) begin
          role_lcrc[position] = 1'b1;
          lcrc_here = 1'b1;
        end else begin
          role_body[position] = 1'b1;
          role_first[position] = first_pending && (position == 0);
          role_last[position] = (remaining == 7'(position + 2));
        end
      end else if (stp_seen) begin
        // TLP started in this beat, never shorter than the rest of it
        role_body[position] = 1'b1;
        role_first[position] = (2'(position) == stp_position + 2'd1);
        role_last[position] = (s1_length[stp_position] == 7'(position + 2) - 7'(stp_position));
      end else if (sdp_open) begin
        sdp_open = 1'b0;
        if (dllp_found[0]) begin
          dllp_found[1] = 1'b1;
          dllp_found_bytes[1] = {word, sdp_bytes_next};
        end else begin
          dllp_found[0] = 1'b1;
          dllp_found_bytes[0] = {word, sdp_bytes_next};
        end
      end else if (s1_stp[position]) begin
        role_stp[position] = 1'b1;
        stp_seen = 1'b1;
        stp_position = 2'(position);
      end else if (s1_sdp[position]) begin
        sdp_open = 1'b1;
        sdp_bytes_next = word[31:16];
      end else if (s1_idl[position]) begin
        // idle
      end else if (s1_edb[position] && after_lcrc) begin
        // nullified TLP, already judged by its inverted LCRC
      end else if (s1_eds[position] && (position == 3) && s1_block_end) begin
        // end of data stream before an ordered set
      end else begin
        token_error = 1'b1;
      end

      after_lcrc = lcrc_here;
    end
  end

  // Remaining TLP dwords after this beat
  logic [6:0] remaining_next;

  always_comb begin
    if (stp_seen) begin
      remaining_next = s1_length[stp_position] - 7'd4 + 7'(stp_position);
    end else if (remaining > 7'd4) begin
      remaining_next = remaining - 7'd4;
    end else begin
      remaining_next = 7'd0;
    end
  end

  // Stream state update
  logic framing_error;
  logic stream_stop;

  assign framing_error = beat_error || (parse && token_error);
  assign stream_stop = framing_error || link_drop || restart;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      remaining <= '0;
      first_pending <= 1'b0;
      sdp_pending <= 1'b0;
      edb_allowed <= 1'b0;
      expect_block_start <= 1'b0;
    end else if (stream_stop) begin
      active <= restart;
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

  always_ff @(posedge clk) begin
    if (parse) begin
      sdp_bytes <= sdp_bytes_next;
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
