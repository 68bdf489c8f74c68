// Receive LCRC and sequence check

module rx_lcrc
  import link_pkg::*;
  import link_crc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         core_reset,
  input  logic         dl_reset,

  // Framer output
  input  logic         rxf_valid,
  input  logic [127:0] rxf_data,
  input  logic [3:0]   rxf_stp,
  input  logic [3:0]   rxf_lcrc,
  input  logic [3:0]   rxf_tlp_dword,
  input  logic [3:0]   rxf_tlp_first,
  input  logic         rxf_abort,

  // The TLP ending in the beat under check was cut by the receive bus
  input  logic         rx_tlp_cut,

  // Result per TLP
  output logic         rx_tlp_result_valid,
  output logic         rx_tlp_result_good,
  output logic         rx_tlp_result_duplicate,
  output logic         rx_tlp_result_bad,
  output logic [11:0]  rx_tlp_result_seq,
  output logic [1:0]   rx_tlp_result_class,
  output logic         rx_tlp_result_header,
  output logic [7:0]   rx_tlp_result_data_credits,

  // Verdict for the receive bus, TLPs ended by their LCRC only
  output logic         rx_tlp_check_valid,
  output logic         rx_tlp_check_error,

  output logic [11:0]  next_rcv_seq,
  output logic         rx_bad_tlp
);

  typedef logic [31:0][127:0] beat_matrix_t;
  typedef logic [31:0][31:0] state_matrix_t;

  // Row k holds the beat bits that feed CRC bit k, from a zero start
  function automatic beat_matrix_t beat_rows(input logic advance);
    beat_matrix_t rows;
    logic [127:0] unit;
    logic [31:0]  column;
    rows = '0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      unit = '0;
      unit[bit_index] = 1'b1;
      column = lcrc_dwords(32'h0, unit, 4);
      if (advance) begin
        column = lcrc_dwords(column, 128'h0, 4);
      end
      for (int row = 0; row < 32; row++) begin
        rows[row][bit_index] = column[row];
      end
    end
    return rows;
  endfunction

  // Row k holds the state bits that feed bit k after four zero dwords
  function automatic state_matrix_t advance_rows();
    state_matrix_t rows;
    logic [31:0] unit;
    logic [31:0] column;
    rows = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      unit = '0;
      unit[bit_index] = 1'b1;
      column = lcrc_dwords(unit, 128'h0, 4);
      for (int row = 0; row < 32; row++) begin
        rows[row][bit_index] = column[row];
      end
    end
    return rows;
  endfunction

  // Residue of a nullified TLP, by LCRC position
  function automatic logic [3:0][31:0] nullified_residues();
    logic [3:0][31:0] residues;
    for (int position = 0; position < 4; position++) begin
      residues[position] = lcrc_dwords(32'hFFFFFFFF, 128'h0, 4 - position);
    end
    return residues;
  endfunction

  localparam beat_matrix_t DATA_ROWS = beat_rows(1'b0);
  localparam beat_matrix_t START_ROWS = beat_rows(1'b1);
  localparam state_matrix_t ADVANCE_ROWS = advance_rows();
  localparam logic [3:0][31:0] NULLIFIED_RESIDUE = nullified_residues();

  // Split the beat between the TLP already open and the one starting here.
  // The LCRC dword is inverted so that a good TLP leaves a zero residue, and
  // the STP dword is inverted to stand for the FFFFFFFFh start value.
  logic [3:0]   stp_before;
  logic [127:0] old_part;
  logic [127:0] new_part;

  always_comb begin
    logic stp_seen;
    stp_seen = 1'b0;
    for (int position = 0; position < 4; position++) begin
      logic [31:0] word;
      logic        old_keep;
      logic        new_keep;
      word = rxf_data[32*position +: 32];
      stp_before[position] = stp_seen;
      stp_seen = stp_seen || rxf_stp[position];
      old_keep = rxf_tlp_dword[position] && !stp_before[position];
      new_keep = rxf_tlp_dword[position] && stp_before[position];
      old_part[32*position +: 32] = (word & {32{old_keep || rxf_lcrc[position]}}) ^ {32{rxf_lcrc[position]}};
      new_part[32*position +: 32] = (word & {32{new_keep || rxf_stp[position]}}) ^ {32{rxf_stp[position]}};
    end
  end

  // Data contribution, no feedback
  logic [31:0] old_term;
  logic [31:0] start_term;

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      old_term[row] = ^(old_part & DATA_ROWS[row]);
      start_term[row] = ^(new_part & START_ROWS[row]);
    end
  end

  // Sequence number and credits from the STP and the first header dword
  logic [11:0] stp_seq;
  logic [15:0] header_fields;
  logic        header_open;
  logic [1:0]  header_class;
  logic [7:0]  header_credits;
  logic [31:0] residue_select;

  always_comb begin
    stp_seq = '0;
    header_fields = '0;
    header_open = 1'b0;
    residue_select = '0;
    for (int position = 0; position < 4; position++) begin
      if (rxf_stp[position]) begin
        stp_seq = {rxf_data[32*position+20 +: 4], rxf_data[32*position+24 +: 8]};
      end
      if (rxf_tlp_first[position]) begin
        header_fields = {rxf_data[32*position+24 +: 8], rxf_data[32*position+16 +: 2],
                         rxf_data[32*position+6], rxf_data[32*position +: 5]};
        header_open = !stp_before[position];
      end
      if (rxf_lcrc[position]) begin
        residue_select = NULLIFIED_RESIDUE[position];
      end
    end
  end

  always_comb begin
    logic        with_data;
    logic [4:0]  kind;
    logic [9:0]  length;
    logic [10:0] data_dwords;
    logic [8:0]  credits;
    length = {header_fields[7:6], header_fields[15:8]};
    with_data = header_fields[5];
    kind = header_fields[4:0];

    if (kind[4:1] == 4'b0101) begin
      header_class = CLASS_CPL;
    end else if ((with_data && kind == 5'b00000) || kind[4:3] == 2'b10) begin
      header_class = CLASS_P;
    end else begin
      header_class = CLASS_NP;
    end

    // Round up to 16-byte credits; a length of zero means 1024 dwords
    if (!with_data) begin
      data_dwords = 11'd0;
    end else if (length == 10'd0) begin
      data_dwords = 11'd1024;
    end else begin
      data_dwords = {1'b0, length};
    end
    credits = 9'((data_dwords + 11'd3) >> 2);
    header_credits = credits[8] ? 8'hFF : credits[7:0];
  end

  // Stage A registers
  logic        a_valid;
  logic        a_abort;
  logic        a_start;
  logic        a_end;
  logic        a_header;
  logic        a_header_open;
  logic [31:0] a_old_term;
  logic [31:0] a_start_term;
  logic [31:0] a_nullified_residue;
  logic [11:0] a_seq;
  logic [1:0]  a_class;
  logic [7:0]  a_credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      a_abort <= 1'b0;
    end else begin
      a_valid <= rxf_valid;
      a_abort <= rxf_abort;
    end
  end

  always_ff @(posedge clk) begin
    a_start <= |rxf_stp;
    a_end <= |rxf_lcrc;
    a_header <= |rxf_tlp_first;
    a_header_open <= header_open;
    a_old_term <= old_term;
    a_start_term <= start_term;
    a_nullified_residue <= residue_select;
    a_seq <= stp_seq;
    a_class <= header_class;
    a_credits <= header_credits;
  end

  // Open TLP state. crc_ahead holds the CRC register advanced over four zero
  // dwords, so that the check needs no feedback matrix ahead of the compare.
  logic        tlp_open;
  logic [31:0] crc_ahead;
  logic [11:0] tlp_seq;
  logic [11:0] tlp_distance;
  logic        tlp_advanced;
  logic [1:0]  tlp_class;
  logic [7:0]  tlp_credits;

  logic [31:0] residue;
  logic [31:0] crc_continued;

  assign residue = crc_ahead ^ a_old_term;

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      crc_continued[row] = ^(residue & ADVANCE_ROWS[row]);
    end
  end

  // Check of the TLP ending in this beat
  logic        crc_good;
  logic        crc_nullified;
  logic        seq_match;
  logic        seq_duplicate;
  logic        end_now;
  logic        abort_now;
  logic        result_good;
  logic        advance;
  logic        result_duplicate;
  logic        result_nullified;
  logic        result_bad;

  assign crc_good = (residue == 32'h0);
  assign crc_nullified = (residue == a_nullified_residue);
  // The distance of the open TLP is one more when NEXT_RCV_SEQ advanced in the
  // cycle of its STP
  assign seq_match = tlp_advanced ? (tlp_distance == 12'hFFF) : (tlp_distance == 12'd0);
  assign seq_duplicate = tlp_advanced ? !tlp_distance[11]
                         : (tlp_distance != 12'd0) && (!tlp_distance[11] || tlp_distance == 12'h800);

  assign end_now = a_valid && a_end && tlp_open;
  assign abort_now = a_abort && tlp_open;
  assign result_good = end_now && crc_good && seq_match && !rx_tlp_cut;
  assign result_duplicate = end_now && crc_good && seq_duplicate;
  assign result_nullified = end_now && !crc_good && crc_nullified;
  assign result_bad = abort_now || (end_now && !result_good && !result_duplicate && !result_nullified);

  // A receive reset in this cycle discards the result, so NEXT_RCV_SEQ must
  // not count it either
  assign advance = result_good && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      tlp_open <= 1'b0;
    end else if (a_valid && a_start) begin
      tlp_open <= 1'b1;
    end else if (end_now || abort_now) begin
      tlp_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      crc_ahead <= a_start ? a_start_term : crc_continued;
    end
    if (a_valid && a_start) begin
      tlp_seq <= a_seq;
    end
    if (a_valid && a_header) begin
      tlp_class <= a_class;
      tlp_credits <= a_credits;
    end
  end

  // Distance from the open TLP's sequence number to NEXT_RCV_SEQ, taken at
  // its STP, so that the check at the LCRC needs no subtraction. NEXT_RCV_SEQ
  // can only move in the STP's own cycle, by the TLP ending in the same beat,
  // and that step is kept apart in tlp_advanced to keep it off the adder.
  logic start_reset;
  logic tlp_stale;

  assign start_reset = core_reset || dl_reset;

  // A TLP that is open or starts while the link is down or the core is in
  // reset is dropped. It gets a distance that is neither a match nor a
  // duplicate, and it is not counted as a bad TLP.
  always_ff @(posedge clk) begin
    if (a_valid && a_start) begin
      tlp_distance <= start_reset ? 12'hFFF : next_rcv_seq - a_seq;
      tlp_advanced <= advance && !start_reset;
      tlp_stale <= start_reset;
    end else if (start_reset) begin
      tlp_distance <= 12'hFFF;
      tlp_advanced <= 1'b0;
      tlp_stale <= 1'b1;
    end
  end

  // Result registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_tlp_result_valid <= 1'b0;
      rx_tlp_result_good <= 1'b0;
      rx_tlp_result_duplicate <= 1'b0;
      rx_tlp_result_bad <= 1'b0;
      rx_tlp_check_valid <= 1'b0;
      rx_tlp_check_error <= 1'b0;
      rx_bad_tlp <= 1'b0;
    end else begin
      rx_tlp_result_valid <= end_now || abort_now;
      rx_tlp_result_good <= result_good;
      rx_tlp_result_duplicate <= result_duplicate;
      rx_tlp_result_bad <= result_bad;
      rx_tlp_check_valid <= end_now;
      rx_tlp_check_error <= !result_good;
      rx_bad_tlp <= end_now && !rx_tlp_cut && !tlp_stale && !result_nullified
                    && (!crc_good || (!seq_match && !seq_duplicate));
    end
  end

  always_ff @(posedge clk) begin
    rx_tlp_result_seq <= tlp_seq;
    // A five-dword TLP after an STP in dword 3 brings its header and LCRC in one beat
    rx_tlp_result_class <= (a_header && a_header_open) ? a_class : tlp_class;
    rx_tlp_result_data_credits <= (a_header && a_header_open) ? a_credits : tlp_credits;
  end

  // Every TLP takes one header credit
  assign rx_tlp_result_header = 1'b1;

  // NEXT_RCV_SEQ is link-layer state and survives a receive-path reset
  always_ff @(posedge clk) begin
    if (core_reset || dl_reset) begin
      next_rcv_seq <= '0;
    end else if (advance) begin
      next_rcv_seq <= next_rcv_seq + 12'd1;
    end
  end

endmodule
