// Transmit TLP input

module tx_tlp_input
  import link_pkg::*;
#(
  parameter int ENTRY_COUNT_WIDTH = $clog2(REPLAY_INDEX_DEPTH + 1)
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         dl_reset,
  input  logic                         dl_active,

  // Transmit bus from the switch core
  input  logic                         tx_tlp_valid,
  output logic                         tx_tlp_ready,
  input  logic [127:0]                 tx_tlp_data,
  input  logic                         tx_tlp_sop,
  input  logic                         tx_tlp_eop,
  input  logic [1:0]                   tx_tlp_sop_dword,
  input  logic [1:0]                   tx_tlp_eop_dword,

  // Replay buffer space
  input  logic [9:0]                   lines_free,
  input  logic [ENTRY_COUNT_WIDTH-1:0] entries_free,
  input  logic                         replay_pending,
  input  logic                         replay_active,
  output logic                         alloc_valid,
  output logic [4:0]                   alloc_lines,

  // Beats to the sequencer
  output logic                         beat_valid,
  output logic [127:0]                 beat_data,
  output logic                         beat_sop,
  output logic                         beat_eop,
  output logic [10:0]                  beat_tlp_dwords
);

  localparam int MAX_LINES = (MAX_FRAMED_DWORDS + 3) / 4;

  logic         bus_valid;
  logic [127:0] bus_data;
  logic         bus_sop;
  logic         bus_eop;
  logic [1:0]   bus_sop_dword;
  logic [1:0]   bus_eop_dword;
  logic         ready_previous;
  logic         transfer;
  logic         in_tlp;
  logic         discard;
  logic [8:0]   beats_left;
  logic [1:0]   format;
  logic         digest;
  logic [9:0]   length;
  logic [10:0]  data_dwords;
  logic [10:0]  tlp_dwords;
  logic [4:0]   tlp_lines;
  logic [8:0]   tlp_beats_less_one;
  logic         more_beats;
  logic         extra_line;
  logic         extra_line_held;
  logic         extra_line_now;
  logic [1:0]   last_dword_held;
  logic         sop_beat;
  logic         last_beat;
  logic         drop_start;
  logic         drop_now;
  logic         in_tlp_next;
  logic         final_beat_next;
  logic         uncounted;
  logic         room_one;
  logic         room_two;
  logic         sop_allowed;
  logic         held;
  logic         held_release;
  logic         bubble;
  logic         hold_beat;
  logic         issue_now;
  logic         beat_extra;

  // Take every bus input into a register before any logic
  always_ff @(posedge clk) begin
    bus_valid <= tx_tlp_valid;
    bus_data <= tx_tlp_data;
    bus_sop <= tx_tlp_sop;
    bus_eop <= tx_tlp_eop;
    bus_sop_dword <= tx_tlp_sop_dword;
    bus_eop_dword <= tx_tlp_eop_dword;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_previous <= 1'b0;
    end else begin
      ready_previous <= tx_tlp_ready;
    end
  end

  assign transfer = bus_valid & ready_previous;

  // Decode the size from header dword 0
  assign format = bus_data[6:5];
  assign digest = bus_data[23];
  assign length = {bus_data[17:16], bus_data[31:24]};
  assign data_dwords = format[1] ? ((length == 10'd0) ? 11'd1024 : {1'b0, length}) : 11'd0;
  assign tlp_dwords = data_dwords + (format[0] ? 11'd4 : 11'd3) + {10'd0, digest};
  assign tlp_lines = 5'((data_dwords + (format[0] ? 11'd9 : 11'd8) + {10'd0, digest}) >> 2);
  assign tlp_beats_less_one = 9'((data_dwords + (format[0] ? 11'd3 : 11'd2) + {10'd0, digest}) >> 2);
  assign extra_line = (tlp_dwords[1:0] == 2'd0) | (tlp_dwords[1:0] == 2'd3);

  // Find a TLP longer than one beat from the fields, because the length adder is too slow for ready
  assign more_beats = format[1] ? (format[0] | digest | (length != 10'd1)) : (format[0] & digest);

  // Track the TLP by its header length, one cycle behind the pins
  assign sop_beat = transfer & !in_tlp & bus_sop;
  assign last_beat = (sop_beat & !more_beats) | (transfer & in_tlp & (beats_left == 9'd1));
  assign drop_start = dl_reset | !dl_active;
  assign drop_now = in_tlp ? (discard | drop_start) : drop_start;
  assign in_tlp_next = in_tlp ? !(transfer & (beats_left == 9'd1)) : (sop_beat & more_beats);
  assign extra_line_now = in_tlp ? extra_line_held : extra_line;

  // Find the last beat on the pins. Ready is low after every sop, so the decoded length is not needed.
  assign final_beat_next = in_tlp & (beats_left == (transfer ? 9'd2 : 9'd1));

  // Drop the rest of a TLP cut by a link-layer reset
  always_ff @(posedge clk) begin
    if (reset) begin
      in_tlp <= 1'b0;
      discard <= 1'b0;
      beats_left <= 9'd0;
      extra_line_held <= 1'b0;
      last_dword_held <= 2'd0;
    end else begin
      in_tlp <= in_tlp_next;
      if (sop_beat) begin
        beats_left <= tlp_beats_less_one;
        discard <= drop_now;
        extra_line_held <= extra_line;
        last_dword_held <= 2'(tlp_dwords - 11'd1);
      end else if (transfer & in_tlp) begin
        beats_left <= beats_left - 9'd1;
        discard <= drop_now;
      end else if (held & drop_start) begin
        discard <= 1'b1;
      end
    end
  end

  // Check room for a TLP of the maximum size, or for two while a sop is not yet counted in lines_free
  assign uncounted = alloc_valid | sop_beat;
  assign room_one = (lines_free >= 10'(MAX_LINES)) & (entries_free >= ENTRY_COUNT_WIDTH'(1));
  assign room_two = (lines_free >= 10'(2 * MAX_LINES)) & (entries_free >= ENTRY_COUNT_WIDTH'(2));
  assign sop_allowed = dl_active & !dl_reset & !replay_pending & !replay_active & (uncounted ? room_two : room_one);

  // Drop ready after every cycle that may carry a sop, so that its header is decoded before the next
  // beat. From the second beat to the last one, ready stays high.
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_tlp_ready <= 1'b0;
    end else if (in_tlp_next) begin
      tx_tlp_ready <= !tx_tlp_ready | !final_beat_next | sop_allowed;
    end else begin
      tx_tlp_ready <= !tx_tlp_ready & sop_allowed;
    end
  end

  // Reserve replay space at the sop beat
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid <= 1'b0;
      alloc_lines <= 5'd0;
    end else begin
      alloc_valid <= sop_beat & !drop_now;
      alloc_lines <= tlp_lines;
    end
  end

  // Hold a sop beat for a cycle when its second beat comes a cycle late, or when the sequencer
  // sends the extra line of the previous TLP, so that the sequencer sees the beats of a TLP back to back
  assign bubble = beat_valid & beat_eop & beat_extra;
  assign hold_beat = sop_beat & !drop_now & (more_beats | bubble);
  assign issue_now = transfer & (sop_beat | in_tlp) & !drop_now & !hold_beat;
  assign held_release = held & !drop_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      held <= hold_beat;
      beat_valid <= issue_now | held_release;
    end
  end

  // Load the beat registers on every transfer, since a held beat always sees a cycle without one
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_sop <= 1'b0;
      beat_eop <= 1'b0;
      beat_extra <= 1'b0;
    end else if (transfer) begin
      beat_sop <= sop_beat;
      beat_eop <= last_beat;
      beat_extra <= extra_line_now;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      beat_data <= bus_data;
      beat_tlp_dwords <= tlp_dwords;
    end
  end

  // Bus rules of the switch core
  property valid_held_in_tlp;
    @(posedge clk) disable iff (reset) in_tlp |-> bus_valid;
  endproperty
  assert property (valid_held_in_tlp);

  property sop_at_dword_zero;
    @(posedge clk) disable iff (reset) (bus_valid & bus_sop) |-> (bus_sop_dword == 2'd0);
  endproperty
  assert property (sop_at_dword_zero);

  property eop_matches_header;
    @(posedge clk) disable iff (reset) (transfer & (in_tlp | bus_sop)) |-> (bus_eop == last_beat);
  endproperty
  assert property (eop_matches_header);

  property eop_dword_matches_header;
    @(posedge clk) disable iff (reset) last_beat |-> (bus_eop_dword == (in_tlp ? last_dword_held : 2'(tlp_dwords - 11'd1)));
  endproperty
  assert property (eop_dword_matches_header);

  property size_in_range;
    @(posedge clk) disable iff (reset) sop_beat |-> (tlp_dwords <= 11'(MAX_TLP_DWORDS));
  endproperty
  assert property (size_in_range);

  property no_stray_beat;
    @(posedge clk) disable iff (reset) (transfer & !in_tlp) |-> bus_sop;
  endproperty
  assert property (no_stray_beat);

  // Check that a held beat is never overwritten
  property held_beat_kept;
    @(posedge clk) disable iff (reset) held |-> !transfer;
  endproperty
  assert property (held_beat_kept);

endmodule
