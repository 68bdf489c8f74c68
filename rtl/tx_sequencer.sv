// Transmit sequencer

module tx_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         dl_reset,

  // Beats from the input stage
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [10:0]  beat_tlp_dwords,

  // Framed lines to the LCRC stage
  output logic         line_valid,
  output logic [127:0] line_data,
  output logic         line_first,
  output logic         line_last,
  output logic [1:0]   line_last_dwords,

  // New replay index entry
  output logic         entry_valid,
  output logic [11:0]  entry_seq,
  output logic [4:0]   entry_lines,
  output logic [1:0]   entry_last_dwords
);

  logic [11:0]  next_transmit_seq;
  logic [31:0]  carry_dword;
  logic [31:0]  stp;
  logic [10:0]  framed_dwords;
  logic [4:0]   tlp_lines;
  logic [1:0]   last_dwords_start;
  logic [1:0]   last_dwords_held;
  logic [1:0]   last_dwords_now;
  logic         extra_start;
  logic         extra_held;
  logic         extra_now;
  logic         extra_pending;

  // Framing of a TLP starting on this beat
  assign framed_dwords = beat_tlp_dwords + 11'd2;
  assign tlp_lines = 5'((beat_tlp_dwords + 11'd5) >> 2);
  assign last_dwords_start = 2'(beat_tlp_dwords + 11'd1);

  // The LCRC spills into a line of its own when n mod 4 is 0 or 3
  assign extra_start = (beat_tlp_dwords[1:0] == 2'd0) | (beat_tlp_dwords[1:0] == 2'd3);
  assign stp = link_crc_pkg::stp_token(framed_dwords, next_transmit_seq);

  assign last_dwords_now = beat_sop ? last_dwords_start : last_dwords_held;
  assign extra_now = beat_sop ? extra_start : extra_held;

  // Sequence number and TLP shape
  always_ff @(posedge clk) begin
    if (reset | dl_reset) begin
      next_transmit_seq <= 12'd0;
      last_dwords_held <= 2'd0;
      extra_held <= 1'b0;
    end else if (beat_valid & beat_sop) begin
      next_transmit_seq <= next_transmit_seq + 12'd1;
      last_dwords_held <= last_dwords_start;
      extra_held <= extra_start;
    end
  end

  // Shift the TLP one dword behind the STP token
  always_ff @(posedge clk) begin
    if (reset | dl_reset) begin
      line_valid <= 1'b0;
      line_first <= 1'b0;
      line_last <= 1'b0;
      line_last_dwords <= 2'd0;
      extra_pending <= 1'b0;
    end else if (beat_valid) begin
      line_valid <= 1'b1;
      line_first <= beat_sop;
      line_last <= beat_eop & !extra_now;
      line_last_dwords <= last_dwords_now;
      extra_pending <= beat_eop & extra_now;
    end else if (extra_pending) begin
      line_valid <= 1'b1;
      line_first <= 1'b0;
      line_last <= 1'b1;
      extra_pending <= 1'b0;
    end else begin
      line_valid <= 1'b0;
      line_first <= 1'b0;
      line_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      line_data <= {beat_data[95:0], beat_sop ? stp : carry_dword};
      carry_dword <= beat_data[127:96];
    end else if (extra_pending) begin
      line_data <= {96'd0, carry_dword};
    end
  end

  // Index entry for the replay buffer
  always_ff @(posedge clk) begin
    if (reset | dl_reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= beat_valid & beat_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & beat_sop) begin
      entry_seq <= next_transmit_seq;
      entry_lines <= tlp_lines;
      entry_last_dwords <= last_dwords_start;
    end
  end

  // The input stage leaves a gap for the extra line
  property no_beat_on_extra_line;
    @(posedge clk) disable iff (reset | dl_reset) extra_pending |-> !beat_valid;
  endproperty
  assert property (no_beat_on_extra_line);

endmodule
