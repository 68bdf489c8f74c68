// Replay buffer

module replay_buffer
  import link_pkg::*;
#(
  parameter int DEPTH = REPLAY_INDEX_DEPTH,
  parameter int INDEX_WIDTH = $clog2(DEPTH),
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   dl_reset,
  input  logic                   scan_enable,

  // Space reservation from the input stage
  input  logic                   alloc_valid,
  input  logic [4:0]             alloc_lines,
  output logic [9:0]             lines_free,
  output logic [COUNT_WIDTH-1:0] entries_free,

  // Index entries from the sequencer
  input  logic                   entry_valid,
  input  logic [11:0]            entry_seq,
  input  logic [4:0]             entry_lines,
  input  logic [1:0]             entry_last_dwords,

  // Framed lines from the LCRC stage
  input  logic                   crc_line_valid,
  input  logic [127:0]           crc_line_data,

  // ACK and NAK from the DLLP receiver
  input  logic                   dllp_ack_valid,
  input  logic                   dllp_nak_valid,
  input  logic [11:0]            dllp_ack_seq,

  // Replay timer limit register
  input  logic [15:0]            replay_timer_limit,

  // Lines to the framer
  output logic                   tlp_line_valid,
  input  logic                   tlp_line_ready,
  output logic [127:0]           tlp_line_data,
  output logic                   tlp_line_first,
  output logic                   tlp_line_last,
  output logic [1:0]             tlp_line_last_dwords,
  output logic                   tlp_line_replay,

  // Replay status
  output logic                   replay_pending,
  output logic                   replay_active,
  output logic                   replay_started,
  output logic [1:0]             replay_num,
  output logic                   link_retrain_request
);

  localparam int OUTPUT_LINES = 5;
  localparam int BUFFER_LINES = OUTPUT_LINES - 1;

  typedef logic [INDEX_WIDTH-1:0] index_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic [1:0] last_dwords;
    index_t     entry;
    logic       replay;
  } line_tag_t;

  function automatic index_t next_index(input index_t index);
    return (index == index_t'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  logic clear;
  assign clear = reset | dl_reset;

  // Replay index

  logic [11:0]      index_seq [DEPTH];
  logic [9:0]       index_first [DEPTH];
  logic [4:0]       index_lines [DEPTH];
  logic [1:0]       index_last_dwords [DEPTH];
  logic [DEPTH-1:0] index_valid;
  logic [DEPTH-1:0] index_sent;
  logic [DEPTH-1:0] index_acked;

  index_t           tail;
  logic [9:0]       tail_line;
  index_t           head;
  logic [11:0]      head_seq;

  logic             index_clk;
  logic             status_clk;
  logic             status_enable;
  logic             write_entry;
  logic             purge_now;
  logic             progress;
  logic             sent_set;
  index_t           sent_entry;

  assign write_entry = entry_valid & !clear;
  assign status_enable = clear | write_entry | purge_now | progress | sent_set;

  // Gate the index clocks
  clock_gate u_index_gate (
    .clk(clk),
    .enable(write_entry),
    .scan_enable(scan_enable),
    .gated_clk(index_clk)
  );

  clock_gate u_status_gate (
    .clk(clk),
    .enable(status_enable),
    .scan_enable(scan_enable),
    .gated_clk(status_clk)
  );

  // Write entry fields at the tail
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [INDEX_WIDTH:0] ack_distance;

    // Valid entries hold consecutive sequence numbers, fewer than DEPTH apart, so the sign of a
    // short distance tells the entries at or before the one an ACK or NAK names
    assign ack_distance = dllp_ack_seq[INDEX_WIDTH:0] - index_seq[entry][INDEX_WIDTH:0];

    always_ff @(posedge index_clk) begin
      if (write_entry && (tail == index_t'(entry))) begin
        index_seq[entry] <= entry_seq;
        index_first[entry] <= tail_line;
        index_lines[entry] <= entry_lines;
        index_last_dwords[entry] <= entry_last_dwords;
      end
    end

    always_ff @(posedge status_clk) begin
      if (clear) begin
        index_valid[entry] <= 1'b0;
        index_sent[entry] <= 1'b0;
        index_acked[entry] <= 1'b0;
      end else if (write_entry && (tail == index_t'(entry))) begin
        index_valid[entry] <= 1'b1;
        index_sent[entry] <= 1'b0;
        index_acked[entry] <= 1'b0;
      end else begin
        if (purge_now && (head == index_t'(entry))) begin
          index_valid[entry] <= 1'b0;
        end
        if (progress && !ack_distance[INDEX_WIDTH]) begin
          index_acked[entry] <= 1'b1;
        end
        if (sent_set && (sent_entry == index_t'(entry))) begin
          index_sent[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      tail <= '0;
      tail_line <= 10'd0;
    end else if (write_entry) begin
      tail <= next_index(tail);
      tail_line <= tail_line + {5'd0, entry_lines};
    end
  end

  // ACK and NAK purge

  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] match_next;
  logic             any_match;
  logic             purge_active;
  logic [11:0]      keep_seq;
  logic             head_valid;
  logic             head_sent;
  logic [9:0]       head_first;
  logic [4:0]       purged_lines;
  logic             purged_entry;
  logic [9:0]       head_line;
  logic [9:0]       head_line_next;

  // Find the outstanding entry named by the DLLP. An entry that a purge has already been told to
  // free never matches, so that an older ACK or NAK cannot end the purge early.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign match[entry] = index_valid[entry] & index_sent[entry] & !index_acked[entry]
                          & (index_seq[entry] == dllp_ack_seq);
    assign match_next[(entry + 1) % DEPTH] = match[entry];
  end

  assign any_match = |match;
  assign progress = (dllp_ack_valid | dllp_nak_valid) & any_match;

  assign head_valid = index_valid[head];
  assign head_sent = index_sent[head];
  assign head_first = index_first[head];

  // Free one entry a cycle from the head up to the acknowledged one
  assign purge_now = purge_active & head_valid & head_sent & (head_seq != keep_seq);

  always_ff @(posedge clk) begin
    if (clear) begin
      purge_active <= 1'b0;
      keep_seq <= 12'd0;
    end else if (progress) begin
      purge_active <= 1'b1;
      keep_seq <= dllp_ack_seq + 12'd1;
    end else if (!purge_now) begin
      purge_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      head <= '0;
      head_seq <= 12'd0;
      purged_lines <= 5'd0;
      purged_entry <= 1'b0;
    end else begin
      purged_lines <= index_lines[head];
      purged_entry <= purge_now;
      if (purge_now) begin
        head <= next_index(head);
        head_seq <= head_seq + 12'd1;
      end
    end
  end

  // Keep the head's first line in registers for a replay start, settled two cycles after the last
  // purge, when purge_active is low. With the index empty it equals the tail line.
  always_ff @(posedge clk) begin
    if (clear) begin
      head_line <= 10'd0;
      head_line_next <= 10'd1;
    end else if (purged_entry) begin
      head_line <= head_line + {5'd0, purged_lines};
      head_line_next <= head_line + {5'd0, purged_lines} + 10'd1;
    end
  end

  // Free space, counted from reservation to purge
  always_ff @(posedge clk) begin
    if (clear) begin
      lines_free <= 10'(REPLAY_LINES);
      entries_free <= COUNT_WIDTH'(DEPTH);
    end else begin
      lines_free <= lines_free - (alloc_valid ? {5'd0, alloc_lines} : 10'd0) + (purged_entry ? {5'd0, purged_lines} : 10'd0);
      entries_free <= entries_free - COUNT_WIDTH'(alloc_valid) + COUNT_WIDTH'(purged_entry);
    end
  end

  // Replay control

  logic        open_tlp;
  logic        replay_request;
  logic        replay_running;
  logic        first_wait;
  logic        outstanding;
  logic [15:0] replay_timer;
  logic        timer_run;
  logic        timer_expired;
  logic        progress_last;
  logic        nak_try;
  logic        nak_start;
  logic [9:0]  nak_first;
  logic [9:0]  nak_first_next;
  logic [9:0]  first_flip [DEPTH];
  index_t      nak_entry;
  logic        nak_target_sent;
  logic        deferred_try;
  logic        deferred_start;
  logic        start;
  logic [9:0]  start_first;
  logic [9:0]  start_first_next;
  index_t      start_entry;
  logic        take;
  logic        out_valid;
  line_tag_t   out_tag;
  logic [2:0]  inflight;

  // Find the bits that flip when each entry's first line is incremented, so that no adder follows the match
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_flip
    assign first_flip[entry][0] = 1'b1;
    for (genvar position = 1; position < 10; position++) begin : g_bit
      assign first_flip[entry][position] = first_flip[entry][position-1] & index_first[entry][position-1];
    end
  end

  // Replay target after a NAK: the entry after the acknowledged one, or the head. Each bit is an OR
  // reduction over the entries, so that it becomes a balanced tree.
  logic [DEPTH-1:0] first_column [10];
  logic [DEPTH-1:0] flip_column [10];
  logic [DEPTH-1:0] entry_column [INDEX_WIDTH];
  logic [9:0]       match_first;
  logic [9:0]       match_flip;
  index_t           match_entry;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_column
    localparam index_t ENTRY = index_t'(entry);

    for (genvar position = 0; position < 10; position++) begin : g_line_bit
      assign first_column[position][entry] = index_first[entry][position];
      assign flip_column[position][entry] = first_flip[entry][position];
    end
    for (genvar position = 0; position < INDEX_WIDTH; position++) begin : g_entry_bit
      assign entry_column[position][entry] = ENTRY[position];
    end
  end

  for (genvar position = 0; position < 10; position++) begin : g_target_line
    assign match_first[position] = |(match_next & first_column[position]);
    assign match_flip[position] = |(match_next & flip_column[position]);
  end

  for (genvar position = 0; position < INDEX_WIDTH; position++) begin : g_target_entry
    assign match_entry[position] = |(match_next & entry_column[position]);
  end

  assign nak_first = any_match ? match_first : head_line;
  assign nak_first_next = any_match ? (match_first ^ match_flip) : head_line_next;
  assign nak_entry = any_match ? match_entry : head;

  // Never replay from the head after a match. With the index full the entry after the newest is the
  // head, which the NAK acknowledges too. The mask comes from registers, so the match path stays short.
  logic [DEPTH-1:0] target_allowed;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_target_allowed
    assign target_allowed[entry] = index_valid[entry] & index_sent[entry] & (head != index_t'(entry));
  end

  assign nak_target_sent = any_match ? |(match_next & target_allowed) : (head_valid & head_sent);

  // Start a NAK replay in its own cycle when no TLP is open at the framer
  assign nak_try = dllp_nak_valid & !open_tlp & (any_match | !purge_active);
  assign nak_start = nak_try & nak_target_sent;

  // Start a waiting replay from the head once the purge has finished
  assign deferred_try = replay_request & !open_tlp & !purge_active & !dllp_nak_valid;
  assign deferred_start = deferred_try & head_valid & head_sent;

  assign start = nak_start | deferred_start;
  // Select by nak_try, which needs no match, because a start with a NAK present is always a NAK start
  assign start_first = nak_try ? nak_first : head_line;
  assign start_first_next = nak_try ? nak_first_next : head_line_next;
  assign start_entry = nak_try ? nak_entry : head;

  always_ff @(posedge clk) begin
    if (clear) begin
      replay_request <= 1'b0;
    end else if (deferred_try | nak_try) begin
      replay_request <= 1'b0;
    end else if (dllp_nak_valid | (timer_expired & !replay_running & !first_wait)) begin
      replay_request <= 1'b1;
    end
  end

  // Replay timer and REPLAY_NUM
  // The timer and REPLAY_NUM follow the start and the progress a cycle late, which keeps the wide
  // timer reset off the ACK and NAK match.
  assign timer_run = outstanding & !replay_request & !replay_running & !first_wait;

  always_ff @(posedge clk) begin
    if (clear) begin
      progress_last <= 1'b0;
    end else begin
      progress_last <= progress;
    end
  end

  always_ff @(posedge clk) begin
    if (clear | progress_last | replay_started | !outstanding) begin
      replay_timer <= 16'd0;
    end else if (timer_run & (replay_timer != 16'hFFFF)) begin
      replay_timer <= replay_timer + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      outstanding <= 1'b0;
      timer_expired <= 1'b0;
      replay_num <= 2'd0;
      replay_started <= 1'b0;
      link_retrain_request <= 1'b0;
    end else begin
      outstanding <= |(index_valid & index_sent);
      timer_expired <= timer_run & (replay_timer >= replay_timer_limit) & !progress & !progress_last;
      replay_started <= start;
      link_retrain_request <= replay_started & !progress_last & (replay_num == 2'd3);
      if (replay_started & !progress) begin
        replay_num <= progress_last ? 2'd1 : replay_num + 2'd1;
      end else if (progress) begin
        replay_num <= 2'd0;
      end
    end
  end

  // Pending from the decode until the first replayed line is taken
  always_ff @(posedge clk) begin
    if (clear) begin
      first_wait <= 1'b0;
    end else if (start) begin
      first_wait <= 1'b1;
    end else if ((take & out_tag.first) | (!replay_running & (inflight == 3'd0))) begin
      first_wait <= 1'b0;
    end
  end

  assign replay_pending = replay_request | first_wait | (dllp_nak_valid & outstanding);
  assign replay_active = replay_running;

  // Line reader state
  index_t     read_entry;
  logic [9:0] read_next_line;
  logic [4:0] read_position;
  logic       read_at_boundary;
  logic       read_at_tail;
  logic       current_valid;
  logic       current_sent;
  logic [4:0] current_lines;
  logic [1:0] current_last_dwords;
  logic       current_stale;
  logic       current_last;
  logic       normal_want;
  logic       normal_issue;
  logic       start_issue;
  line_tag_t  issue_tag;

  // RAM write with a one-line skid

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [9:0]   write_line;
  logic         write_pending;
  logic         write_urgent;
  logic         write_now;
  logic [127:0] write_data;
  logic         read_issue;
  logic [8:0]   read_line;

  assign write_pending = skid_valid | crc_line_valid;
  assign write_urgent = skid_valid & crc_line_valid;
  assign write_data = skid_valid ? skid_data : crc_line_data;

  // A sequential read takes the bank first unless the skid would overflow. The first read of a replay
  // gives way to any write, so that the write side does not wait for the NAK match.
  assign write_now = write_pending & !(normal_issue & (read_next_line[0] == write_line[0]));

  always_ff @(posedge clk) begin
    if (clear) begin
      skid_valid <= 1'b0;
      write_line <= 10'd0;
    end else if (write_now) begin
      skid_valid <= write_urgent;
      write_line <= write_line + 10'd1;
    end else if (write_pending) begin
      skid_valid <= 1'b1;
    end
  end

  // Load an empty skid on every cycle, and a full one when the next line arrives. A full skid meeting
  // a new line is always written, so the load needs no write decision.
  always_ff @(posedge clk) begin
    if (!skid_valid | crc_line_valid) begin
      skid_data <= crc_line_data;
    end
  end

  // Line reader

  assign current_valid = index_valid[read_entry];
  assign current_sent = index_sent[read_entry];
  assign current_lines = index_lines[read_entry];
  assign current_last_dwords = index_last_dwords[read_entry];

  assign read_at_boundary = (read_position == 5'd0);
  // With the index full the tail is also the head, and a replay start that waits for a write leaves the
  // reader there. If that entry is then purged, the line pointer tells the reader from an idle one.
  assign current_stale = read_at_boundary & !current_valid & ((read_entry != tail) | !read_at_tail);
  assign current_last = (read_position == current_lines - 5'd1);
  assign read_at_tail = (read_next_line == tail_line);

  // Sequential reads stop at a TLP boundary for a waiting replay and for a NAK being decoded. Inside
  // a TLP they go on, because the framer may take the TLP's first line as soon as a try has started
  // nothing and then needs a line every cycle. A start drops the read issued with it.
  assign normal_want = (!read_at_boundary | (current_valid & !replay_request & !(dllp_nak_valid & !open_tlp)))
                     & (read_next_line != write_line)
                     & (inflight < 3'(OUTPUT_LINES));

  assign normal_issue = normal_want & !(write_urgent & (read_next_line[0] == write_line[0]));
  assign start_issue = start & !write_pending & read_at_boundary;

  assign read_issue = normal_issue | start_issue;
  // Address the replay target when a start is tried at a boundary, since no sequential read is issued then
  assign read_line = (read_at_boundary & (nak_try | deferred_try)) ? start_first[8:0] : read_next_line[8:0];

  always_comb begin
    if (start) begin
      issue_tag.first = 1'b1;
      issue_tag.last = 1'b0;
      issue_tag.last_dwords = 2'd0;
      issue_tag.entry = start_entry;
      issue_tag.replay = 1'b1;
    end else begin
      issue_tag.first = read_at_boundary;
      issue_tag.last = current_last;
      issue_tag.last_dwords = current_last_dwords;
      issue_tag.entry = read_entry;
      issue_tag.replay = current_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_entry <= '0;
      read_next_line <= 10'd0;
      read_position <= 5'd0;
    end else if (start) begin
      read_entry <= start_entry;
      read_next_line <= start_issue ? start_first_next : start_first;
      read_position <= {4'd0, start_issue};
    end else if (normal_issue) begin
      read_next_line <= read_next_line + 10'd1;
      if (current_last) begin
        read_entry <= next_index(read_entry);
        read_position <= 5'd0;
      end else begin
        read_position <= read_position + 5'd1;
      end
    end else if (current_stale) begin
      read_entry <= head;
      read_next_line <= head_valid ? head_first : tail_line;
    end
  end

  // A replay runs until the reader reaches an entry not yet sent or the tail. With the index full the
  // tail is the head again, so the end is found from the line pointer.
  always_ff @(posedge clk) begin
    if (clear) begin
      replay_running <= 1'b0;
    end else if (start) begin
      replay_running <= 1'b1;
    end else if (read_at_boundary & !current_stale & (!(current_valid & current_sent) | read_at_tail)) begin
      replay_running <= 1'b0;
    end
  end

  // RAM banks, interleaved by line bit 0

  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [7:0]   ram_addr [2];
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata [2];
  logic [1:0]   ram_clk;

  always_ff @(posedge clk) begin
    if (clear) begin
      ram_ce <= 2'b00;
      ram_we <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        ram_ce[bank] <= (read_issue & (read_line[0] == bank[0])) | (write_now & (write_line[0] == bank[0]));
        ram_we[bank] <= write_now & (write_line[0] == bank[0]);
      end
    end
  end

  // Load the read address into every bank that is not written. A bank without an access ignores it,
  // and the NAK match stays off the load enable.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_now & (write_line[0] == bank[0])) begin
        ram_addr[bank] <= write_line[8:1];
      end else begin
        ram_addr[bank] <= read_line[8:1];
      end
    end
    ram_wdata <= write_data;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    clock_gate u_ram_gate (
      .clk(clk),
      .enable(ram_ce[bank]),
      .scan_enable(scan_enable),
      .gated_clk(ram_clk[bank])
    );

    replay_ram u_ram (
      .clk(ram_clk[bank]),
      .ce(ram_ce[bank]),
      .we(ram_we[bank]),
      .addr(ram_addr[bank]),
      .wdata(ram_wdata),
      .rdata(ram_rdata[bank])
    );
  end

  // Read pipeline and output buffer

  logic         fetch_valid;
  logic         fetch_bank;
  line_tag_t    fetch_tag;
  logic         arrive_valid;
  logic         arrive_bank;
  line_tag_t    arrive_tag;
  logic [127:0] arrive_data;
  logic [127:0] out_data;
  logic [127:0] buffer_data [BUFFER_LINES];
  line_tag_t    buffer_tag [BUFFER_LINES];
  logic [127:0] buffer_head_data;
  line_tag_t    buffer_head_tag;
  logic [1:0]   buffer_read;
  logic [1:0]   buffer_write;
  logic [2:0]   buffer_count;
  logic         out_free;
  logic         buffer_pop;
  logic         buffer_push;


  // Track reads through the RAM, dropping those cut by a replay start
  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      fetch_valid <= start_issue | (normal_issue & !start);
      arrive_valid <= fetch_valid & !start;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= read_line[0];
    fetch_tag <= issue_tag;
    arrive_bank <= fetch_bank;
    arrive_tag <= fetch_tag;
  end

  assign arrive_data = ram_rdata[arrive_bank];

  assign take = tlp_line_valid & tlp_line_ready;
  assign out_free = !out_valid | take;
  assign buffer_pop = out_free & (buffer_count != 3'd0);
  assign buffer_push = arrive_valid & !(out_free & (buffer_count == 3'd0));

  always_ff @(posedge clk) begin
    if (clear | start) begin
      out_valid <= 1'b0;
      buffer_read <= 2'd0;
      buffer_write <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (out_free) begin
        out_valid <= (buffer_count != 3'd0) | arrive_valid;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      if (buffer_push) begin
        buffer_write <= buffer_write + 2'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  // Oldest buffered line
  assign buffer_head_data = buffer_data[buffer_read];
  assign buffer_head_tag = buffer_tag[buffer_read];

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (buffer_count != 3'd0) begin
        out_data <= buffer_head_data;
      end else if (arrive_valid) begin
        out_data <= arrive_data;
      end
    end
    if (buffer_push) begin
      buffer_data[buffer_write] <= arrive_data;
      buffer_tag[buffer_write] <= arrive_tag;
    end
  end

  // Reset the output tag so that the framer never sees an unknown first or last
  always_ff @(posedge clk) begin
    if (clear) begin
      out_tag <= '0;
    end else if (out_free) begin
      if (buffer_count != 3'd0) begin
        out_tag <= buffer_head_tag;
      end else if (arrive_valid) begin
        out_tag <= arrive_tag;
      end
    end
  end

  // Lines issued and not yet taken, so the buffer never overflows
  always_ff @(posedge clk) begin
    if (clear) begin
      inflight <= 3'd0;
    end else if (start) begin
      inflight <= 3'(start_issue);
    end else begin
      inflight <= inflight + 3'(normal_issue) - 3'(take);
    end
  end

  // Hold back a first line while a replay waits to start
  assign tlp_line_valid = out_valid & !(out_tag.first & (replay_request | dllp_nak_valid));
  assign tlp_line_data = out_data;
  assign tlp_line_first = out_tag.first;
  assign tlp_line_last = out_tag.last;
  assign tlp_line_last_dwords = out_tag.last_dwords;
  assign tlp_line_replay = out_tag.replay;

  // Open TLP at the framer, and first transmissions completed
  always_ff @(posedge clk) begin
    if (clear) begin
      open_tlp <= 1'b0;
    end else if (take & out_tag.last) begin
      open_tlp <= 1'b0;
    end else if (take & out_tag.first) begin
      open_tlp <= 1'b1;
    end
  end

  assign sent_set = take & out_tag.last & !out_tag.replay;
  assign sent_entry = out_tag.entry;

  // Internal limits
  property skid_never_overflows;
    @(posedge clk) disable iff (clear) !(skid_valid & crc_line_valid & !write_now);
  endproperty
  assert property (skid_never_overflows);

  property buffer_never_overflows;
    @(posedge clk) disable iff (clear) (inflight <= 3'(OUTPUT_LINES)) & (buffer_count <= 3'(BUFFER_LINES));
  endproperty
  assert property (buffer_never_overflows);

  property head_line_settled;
    @(posedge clk) disable iff (clear)
      (!purge_active & !purged_entry) |-> ((head_line == (head_valid ? head_first : tail_line))
                                           & (!head_valid | (head_line_next == head_line + 10'd1)));
  endproperty
  assert property (head_line_settled);

  // Check that the input stage never admits a TLP without room
  property entry_written_when_free;
    @(posedge clk) disable iff (clear) write_entry |-> !index_valid[tail];
  endproperty
  assert property (entry_written_when_free);

  property lines_written_when_free;
    @(posedge clk) disable iff (clear)
      write_entry |-> ({1'b0, head_valid ? tail_line - head_first : 10'd0} + {6'd0, entry_lines} <= 11'(REPLAY_LINES));
  endproperty
  assert property (lines_written_when_free);

  property line_taken_only_when_valid;
    @(posedge clk) disable iff (clear) take |-> out_valid;
  endproperty
  assert property (line_taken_only_when_valid);

endmodule
