// Transmit framer

module tx_framer
  import link_pkg::*;
#(
  parameter int QUEUE_DWORDS = 16
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   link_l0,

  // TLP lines from the replay buffer
  input  logic                   tlp_line_valid,
  input  logic [127:0]           tlp_line_data,
  input  logic                   tlp_line_first,
  input  logic                   tlp_line_last,
  input  logic [1:0]             tlp_line_last_dwords,
  input  logic                   tlp_line_replay,
  output logic                   tlp_line_ready,

  // DLLPs
  input  logic                   dllp_valid,
  input  logic [63:0]            dllp_data,
  input  logic                   dllp_is_acknak,
  input  logic                   dllp_urgent,
  output logic                   dllp_ready,

  // SKP deferral
  input  logic                   skp_defer_request,
  input  logic                   replay_pending,

  // Lane words toward the scramblers
  output logic                   txw_active,
  output logic                   txw_valid,
  output logic                   txw_block_start,
  output logic                   txw_os,
  output logic                   txw_eieos,
  output logic [LANES-1:0][31:0] txw_data
);

  // Frame of 16 blocks: 64 beats, then the stall cycle
  localparam int STALL_PHASE = 64;

  // SKP scheduling in data beats and dwords since the last SKP or SDS
  localparam int DUE_BEAT = 4 * (SKP_INTERVAL_BLOCKS - 2);
  localparam int FORCE_BEAT = 4 * (SKP_MAX_BLOCKS - 2);
  localparam int EDS_LIMIT_DWORD = 16 * (SKP_MAX_BLOCKS - 1) - 1;

  // Stream view: queue followed by the incoming line
  localparam int STREAM_DWORDS = QUEUE_DWORDS + 4;
  localparam int COUNT_BITS = $clog2(STREAM_DWORDS + 1);

  // Promote a waiting low-priority DLLP after 8 cycles
  localparam int PROMOTE_BIT = 3;

  typedef enum logic [1:0] {
    BLOCK_EIEOS,
    BLOCK_SDS,
    BLOCK_DATA,
    BLOCK_SKP
  } block_kind_t;

  // One dword of the stream (last also ends a straddling DLLP)
  typedef struct packed {
    logic [31:0] data;
    logic        start;
    logic        last;
    logic        mark;
  } stream_dword_t;

  // Block and frame position
  logic running;
  logic [6:0] phase;
  logic [1:0] beat_index;
  block_kind_t block_kind;
  logic [7:0] data_beats;
  logic stall;
  logic data_beat;
  logic last_beat;

  // Dword queue and stream state
  stream_dword_t queue [QUEUE_DWORDS];
  stream_dword_t queue_next [QUEUE_DWORDS];
  logic [COUNT_BITS-1:0] queue_count;
  logic stream_open;
  logic intake_open;
  logic acknak_sent_last;
  logic [PROMOTE_BIT:0] dllp_wait;

  // Incoming line
  logic line_accept;
  logic [2:0] line_dwords;
  stream_dword_t line_entry [4];

  // Stream view and slot decisions
  stream_dword_t stream [STREAM_DWORDS];
  stream_dword_t stream_head [4];
  logic [STREAM_DWORDS-1:0] stream_valid;
  logic [3:0] boundary;
  logic [3:0] blocked;
  logic [10:0] tlp_length [4];
  logic [11:0] tlp_end [4];
  logic [2:0] usable;
  logic first_boundary_found;
  logic [1:0] first_boundary;
  logic queue_marked;
  logic due;
  logic forced;
  logic ack_going;
  logic defer;
  logic eds_wanted;
  logic dllp_high;
  logic dllp_place;
  logic [1:0] dllp_slot;
  logic straddle;
  logic eds;
  logic [31:0] slot_data [4];
  logic [3:0] slot_stream;
  logic [2:0] stream_index [4];
  logic [2:0] consumed;
  logic [2:0] shift;
  logic stream_open_next;

  logic [LANES-1:0][31:0] lane_words;
  logic [31:0] os_word;

  assign stall = (phase == 7'(STALL_PHASE));
  assign data_beat = running && !stall && (block_kind == BLOCK_DATA);
  assign last_beat = (beat_index == 2'd3);

  // Take lines while the queue has room for a whole line; outside L0 drain the open TLP
  assign tlp_line_ready = running ? (queue_count <= COUNT_BITS'(QUEUE_DWORDS - 4)) : (intake_open && !tlp_line_first);
  assign line_accept = tlp_line_valid && tlp_line_ready;
  assign line_dwords = tlp_line_last ? {1'b0, tlp_line_last_dwords} + 3'd1 : 3'd4;

  // Split the line into dwords, marking the replayed TLP that deferral waits for
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      line_entry[index].data = tlp_line_data[32*index +: 32];
      line_entry[index].start = tlp_line_first && (index == 0);
      line_entry[index].last = tlp_line_last && (index == int'(tlp_line_last_dwords));
      line_entry[index].mark = tlp_line_first && tlp_line_replay && replay_pending && (index == 0);
    end
  end

  // Build the stream: queued dwords, then the accepted line
  always_comb begin
    for (int position = 0; position < STREAM_DWORDS; position++) begin
      stream[position] = '0;
      stream_valid[position] = 1'b0;
      if ((position < QUEUE_DWORDS) && (position < int'(queue_count))) begin
        stream[position] = queue[position];
        stream_valid[position] = 1'b1;
      end else begin
        for (int index = 0; index < 4; index++) begin
          if (position == int'(queue_count) + index) begin
            stream[position] = line_entry[index];
            stream_valid[position] = line_accept && (index < int'(line_dwords));
          end
        end
      end
    end
  end

  assign stream_head = stream[0:3];

  // Find TLP boundaries among the first four stream dwords
  always_comb begin
    boundary[0] = !stream_open;
    for (int position = 1; position < 4; position++) begin
      boundary[position] = !stream_valid[position-1] || stream[position-1].last;
    end
    first_boundary_found = 1'b0;
    first_boundary = 2'd0;
    for (int position = 3; position >= 0; position--) begin
      if (boundary[position]) begin
        first_boundary_found = 1'b1;
        first_boundary = 2'(position);
      end
    end
  end

  assign due = (data_beats >= 8'(DUE_BEAT));
  assign forced = (data_beats >= 8'(FORCE_BEAT));
  assign dllp_high = dllp_valid && (dllp_is_acknak || dllp_urgent || dllp_wait[PROMOTE_BIT]);
  assign ack_going = dllp_valid && dllp_is_acknak && first_boundary_found;

  // Once SKP is due, start only the deferred replayed TLP, and only if it ends before the last EDS
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      tlp_length[position] = {stream[position].data[14:8], stream[position].data[7:4]};
      tlp_end[position] = {2'b00, data_beats, 2'b00} + 12'(position) + {1'b0, tlp_length[position]}
                          + ((dllp_high && first_boundary_found && (int'(first_boundary) <= position)) ? 12'd2 : 12'd0);
      blocked[position] = stream_valid[position] && stream[position].start && due
                          && !(stream[position].mark && (tlp_end[position] <= 12'(EDS_LIMIT_DWORD)));
    end
    usable = 3'd4;
    for (int position = 3; position >= 0; position--) begin
      if (!stream_valid[position] || blocked[position]) begin
        usable = 3'(position);
      end
    end
    if (!data_beat) begin
      usable = 3'd0;
    end
  end

  // Hold EDS back while an ACK, NAK or replay is on its way
  always_comb begin
    queue_marked = 1'b0;
    for (int position = 0; position < QUEUE_DWORDS; position++) begin
      if (position < int'(queue_count)) begin
        queue_marked = queue_marked || queue[position].mark;
      end
    end
  end

  assign defer = (skp_defer_request && !acknak_sent_last && !ack_going)
                 || (dllp_valid && dllp_is_acknak && !ack_going)
                 || replay_pending || queue_marked
                 || (line_accept && line_entry[0].mark);
  assign eds_wanted = data_beat && last_beat && due && (forced || !defer);

  // Place at most one DLLP: ACK, NAK or a promoted one at the first boundary, others where the stream ends
  always_comb begin
    if (dllp_high) begin
      dllp_slot = first_boundary;
      dllp_place = data_beat && first_boundary_found
                   && !(eds_wanted && first_boundary[1] && (forced || !dllp_is_acknak));
    end else begin
      dllp_slot = usable[1:0];
      dllp_place = data_beat && dllp_valid && !usable[2] && !(eds_wanted && usable[1]);
    end
  end

  assign dllp_ready = dllp_place;
  assign straddle = dllp_place && (dllp_slot == 2'd3);

  // Fill the four slots: stream, DLLP, then IDL, and EDS in the last dword of the block
  always_comb begin
    consumed = 3'd0;
    for (int slot = 0; slot < 4; slot++) begin
      stream_index[slot] = 3'(slot);
      if (dllp_place && (slot > int'(dllp_slot))) begin
        stream_index[slot] = 3'(slot - 2);
      end
      slot_stream[slot] = !(dllp_place && ((slot == int'(dllp_slot)) || (slot == int'(dllp_slot) + 1)))
                          && (stream_index[slot] < usable);
      if (dllp_place && (slot == int'(dllp_slot))) begin
        slot_data[slot] = dllp_data[31:0];
      end else if (dllp_place && (slot == int'(dllp_slot) + 1)) begin
        slot_data[slot] = dllp_data[63:32];
      end else if (slot_stream[slot]) begin
        slot_data[slot] = stream_head[stream_index[slot][1:0]].data;
      end else begin
        slot_data[slot] = TOKEN_IDL;
      end
      if (slot_stream[slot]) begin
        consumed = consumed + 3'd1;
      end
    end
    eds = eds_wanted && !slot_stream[3] && !(dllp_place && dllp_slot[1]);
    if (eds) begin
      slot_data[3] = TOKEN_EDS;
    end
  end

  // Carry the rest of the stream, after a straddling DLLP's second dword
  assign shift = consumed - (straddle ? 3'd1 : 3'd0);

  always_comb begin
    if (straddle) begin
      stream_open_next = 1'b1;
    end else if (consumed != 3'd0) begin
      stream_open_next = !stream_head[2'(consumed - 3'd1)].last;
    end else begin
      stream_open_next = stream_open;
    end
  end

  always_comb begin
    for (int position = 0; position < QUEUE_DWORDS; position++) begin
      queue_next[position] = stream[position];
      for (int amount = 1; amount <= 4; amount++) begin
        if (int'(shift) == amount) begin
          queue_next[position] = stream[position + amount];
        end
      end
    end
    if (straddle) begin
      queue_next[0] = '{data: dllp_data[63:32], start: 1'b0, last: 1'b1, mark: 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
  end

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      queue_count <= '0;
      stream_open <= 1'b0;
    end else begin
      queue_count <= queue_count + (line_accept ? COUNT_BITS'(line_dwords) : '0) - COUNT_BITS'(consumed)
                     + (straddle ? COUNT_BITS'(1) : '0);
      stream_open <= stream_open_next;
    end
  end

  // Track the line stream
  always_ff @(posedge clk) begin
    if (reset) begin
      intake_open <= 1'b0;
    end else begin
      if (line_accept) begin
        intake_open <= !tlp_line_last;
      end else if (!running && tlp_line_valid && tlp_line_first) begin
        intake_open <= 1'b0;
      end
    end
  end

  // Count how long low-priority DLLPs have waited, to promote them.
  // Keep the count while the next one follows at once, so that each class
  // of a burst of UpdateFCs does not wait the full time again.
  always_ff @(posedge clk) begin
    if (reset || !dllp_valid || dllp_is_acknak) begin
      dllp_wait <= '0;
    end else if (!dllp_wait[PROMOTE_BIT]) begin
      dllp_wait <= dllp_wait + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acknak_sent_last <= 1'b0;
    end else begin
      acknak_sent_last <= dllp_place && dllp_is_acknak;
    end
  end

  // Step through EIEOS, SDS, data and SKP blocks
  always_ff @(posedge clk) begin
    if (reset || !link_l0) begin
      running <= 1'b0;
      phase <= '0;
      beat_index <= '0;
      block_kind <= BLOCK_EIEOS;
      data_beats <= '0;
    end else if (!running) begin
      running <= 1'b1;
    end else if (stall) begin
      phase <= '0;
    end else begin
      phase <= phase + 7'd1;
      beat_index <= beat_index + 2'd1;
      if (block_kind == BLOCK_DATA) begin
        data_beats <= data_beats + 8'd1;
      end else begin
        data_beats <= '0;
      end
      if (last_beat) begin
        case (block_kind)
          BLOCK_EIEOS: block_kind <= BLOCK_SDS;
          BLOCK_SDS: block_kind <= BLOCK_DATA;
          BLOCK_DATA: block_kind <= eds ? BLOCK_SKP : BLOCK_DATA;
          default: block_kind <= BLOCK_DATA;
        endcase
      end
    end
  end

  // Pick the ordered-set word, the same on every lane
  always_comb begin
    case (block_kind)
      BLOCK_EIEOS: os_word = WORD_EIEOS;
      BLOCK_SDS: os_word = (beat_index == 2'd0) ? WORD_SDS_FIRST : WORD_SDS;
      default: os_word = last_beat ? WORD_SKP_END : WORD_SKP;
    endcase
  end

  // Stripe the beat: byte k goes to lane k mod 4
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        lane_words[lane][8*slot +: 8] = slot_data[slot][8*lane +: 8];
      end
      if (block_kind != BLOCK_DATA) begin
        lane_words[lane] = os_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      txw_active <= 1'b0;
      txw_valid <= 1'b0;
    end else begin
      txw_active <= running && link_l0;
      txw_valid <= running && link_l0 && !stall;
    end
  end

  always_ff @(posedge clk) begin
    txw_block_start <= (beat_index == 2'd0);
    txw_os <= (block_kind != BLOCK_DATA);
    txw_eieos <= (block_kind == BLOCK_EIEOS);
    txw_data <= lane_words;
  end

endmodule
