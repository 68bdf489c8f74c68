// Receive gearbox

module rx_gearbox
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        link_l0,
  input  logic [31:0] rx_data,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [1:0]  word_index,
  output logic [1:0]  sync_header,
  output logic        header_error,
  output logic        alignment_lost,
  output logic        pause_next,
  output logic        reseed
);

  // Lane word history, index 0 newest
  logic [31:0] history [5];
  logic [2:0]  history_filled;

  // EIEOS search over 32 bit offsets
  logic [65:0] search_window;
  logic [31:0] body_match;
  logic [31:0] start_match;
  logic [4:0]  start_offset;
  logic        start_seen;
  logic [4:0]  start_seen_offset;
  logic [31:0] body_seen;
  logic        candidate;
  logic [4:0]  candidate_offset;
  logic [1:0]  candidate_words;
  logic        candidate_body;
  logic        found;
  logic        load;

  // Block state
  logic        aligned;
  logic [5:0]  header_offset;
  logic [1:0]  block_word;
  logic        skip;
  logic [1:0]  error_count;
  logic        lost_pending;

  // Extraction
  logic [72:0] next_window;
  logic [5:0]  next_offset;
  logic [40:0] coarse_window;
  logic [33:0] block_bits;
  logic [31:0] payload;
  logic [1:0]  header;
  logic        header_bad;
  logic        emit;
  logic        lose;
  logic        header_checked;
  logic        lost_flag;

  // Predicted state after this cycle without a load
  logic [5:0]  step_offset;
  logic [5:0]  load_header;
  logic        load_skip;
  logic [5:0]  load_following;
  logic        load_following_skip;
  logic [5:0]  candidate_header;
  logic [5:0]  following_offset;
  logic        following_skip;
  logic [5:0]  following_next;
  logic        following_skip_next;
  logic        block_done_next;
  logic [2:0]  shift_bytes;
  logic        block_done;
  logic        next_aligned;
  logic [1:0]  next_word;
  logic        next_skip;
  logic [1:0]  step_word;
  logic        step_skip;
  logic        step_aligned;
  logic        realign;
  logic [5:0]  predicted_offset;
  logic [1:0]  predicted_word;
  logic        predicted_skip;
  logic        predicted_aligned;
  logic        loaded;

  // Shift in lane words
  always_ff @(posedge clk) begin
    history[0] <= rx_data;
    for (int index = 1; index < 5; index++) begin
      history[index] <= history[index - 1];
    end
  end

  // Mark the history valid once three words have arrived after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      history_filled <= '0;
    end else begin
      history_filled <= {history_filled[1:0], 1'b1};
    end
  end

  // Compare every offset against the EIEOS header and body
  assign search_window = {history[0], history[1], history[2][31:30]};

  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      body_match[offset] = search_window[offset + 2 +: 32] == WORD_EIEOS;
      start_match[offset] = search_window[offset] & ~search_window[offset + 1] & body_match[offset];
    end
  end

  // Encode the match with ORs, because the header and first word match at one offset at most
  always_comb begin
    start_offset = '0;
    for (int offset = 0; offset < 32; offset++) begin
      if (start_match[offset]) begin
        start_offset = start_offset | 5'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= (|start_match) && history_filled[2];
    end
  end

  always_ff @(posedge clk) begin
    start_seen_offset <= start_offset;
    body_seen <= body_match;
  end

  // Follow the newest candidate through the three remaining words of the block
  assign candidate_body = body_seen[candidate_offset];
  assign found = candidate && candidate_body && (candidate_words == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate <= 1'b0;
      candidate_offset <= '0;
      candidate_words <= '0;
    end else if (start_seen) begin
      candidate <= 1'b1;
      candidate_offset <= start_seen_offset;
      candidate_words <= '0;
    end else if (candidate) begin
      candidate <= candidate_body && (candidate_words != 2'd2);
      candidate_words <= candidate_words + 2'd1;
    end
  end

  // Place the block after a found EIEOS, and the block after that
  assign candidate_header = (candidate_offset == 5'd31) ? 6'd1 : {1'b0, candidate_offset} + 6'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      load <= 1'b0;
      load_header <= '0;
      load_skip <= 1'b0;
      load_following <= '0;
      load_following_skip <= 1'b0;
    end else begin
      load <= found;
      load_header <= candidate_header;
      load_skip <= candidate_offset == 5'd31;
      load_following <= (candidate_header >= 6'd31) ? candidate_header - 6'd30 : candidate_header + 6'd2;
      load_following_skip <= candidate_header >= 6'd31;
    end
  end

  // Extract the header and payload word two words behind the search. The header offset
  // runs from 1 to 32, so that a word leaves in the cycle in which its last bit arrives.
  // The shift by whole bytes is made a cycle early, on the words of the next window and
  // with the next offset, and only the shift by 0 to 7 bits is left to this cycle.
  assign next_window = {7'd0, history[1], history[2], history[3][31:30]};

  always_ff @(posedge clk) begin
    coarse_window <= 41'(next_window >> {shift_bytes, 3'd0});
  end

  assign block_bits = 34'(coarse_window >> header_offset[2:0]);
  assign header = block_bits[1:0];
  assign payload = block_bits[33:2];

  assign emit = aligned & ~skip;
  assign header_bad = (header != SYNC_DATA) && (header != SYNC_ORDERED_SET);

  // Count bad headers from the registered word 0 of each block. The fourth in a row
  // drops the alignment after the word that follows it.
  assign header_checked = word_valid && (word_index == 2'd0);
  assign lose = header_checked && header_error && (error_count == 2'd3);

  // Step to the next word, and to the next block header after word 3. The header offset
  // of the following block, and whether this cycle ends a block, are worked out a cycle
  // ahead, because they select the byte shift.
  always_comb begin
    step_offset = block_done ? following_offset : header_offset;
    step_word = emit ? block_word + 2'd1 : block_word;
    step_skip = block_done && following_skip;
    step_aligned = aligned & ~lose;
  end

  always_comb begin
    following_next = following_offset;
    following_skip_next = following_skip;
    if (load) begin
      following_next = load_following;
      following_skip_next = load_following_skip;
    end else if (block_done) begin
      following_next = (following_offset >= 6'd31) ? following_offset - 6'd30 : following_offset + 6'd2;
      following_skip_next = following_offset >= 6'd31;
    end
  end

  always_ff @(posedge clk) begin
    following_offset <= following_next;
    following_skip <= following_skip_next;
  end

  // Flag a load that moved the block boundary of an aligned lane, one cycle later
  always_ff @(posedge clk) begin
    predicted_offset <= step_offset;
    predicted_word <= step_word;
    predicted_skip <= step_skip;
    predicted_aligned <= aligned;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
    end else begin
      loaded <= load;
    end
  end

  assign realign = loaded && predicted_aligned &&
                   ((predicted_offset != header_offset) || (predicted_word != block_word) || (predicted_skip != skip));

  assign next_offset = load ? load_header : step_offset;
  assign next_aligned = load || step_aligned;
  assign next_word = load ? 2'd0 : step_word;
  assign next_skip = load ? load_skip : step_skip;
  assign block_done_next = next_aligned && !next_skip && (next_word == 2'd3);

  // Work out the byte shift of the next window one cycle early, from the same choice
  // that the header offset will make then
  always_ff @(posedge clk) begin
    if (reset) begin
      shift_bytes <= '0;
    end else if (found) begin
      shift_bytes <= candidate_header[5:3];
    end else if (block_done_next) begin
      shift_bytes <= following_next[5:3];
    end else begin
      shift_bytes <= next_offset[5:3];
    end
  end

  // Hold no alignment outside L0, so that every stream starts at an EIEOS found in L0. The L0
  // state gates the alignment and not the search, because an EIEOS that starts in the first L0
  // cycle is found only after the synchronizer has passed that state in.
  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      header_offset <= '0;
      block_word <= '0;
      skip <= 1'b0;
      block_done <= 1'b0;
      error_count <= '0;
    end else begin
      aligned <= next_aligned && link_l0;
      header_offset <= next_offset;
      block_word <= next_word;
      skip <= next_skip;
      block_done <= block_done_next;
      if (load) begin
        error_count <= '0;
      end else if (header_checked) begin
        error_count <= header_error ? error_count + 2'd1 : 2'd0;
      end
    end
  end

  // Carry a loss of alignment to the next word out
  assign lost_flag = lose || realign || lost_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_pending <= 1'b0;
    end else begin
      lost_pending <= lost_flag && !emit;
    end
  end

  // Register the word out
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      reseed <= 1'b0;
    end else begin
      word_valid <= emit;
      reseed <= load;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= payload;
    word_index <= block_word;
    sync_header <= header;
    header_error <= (block_word == 2'd0) && header_bad;
    alignment_lost <= lost_flag;
    pause_next <= (block_word == 2'd2) && (header_offset >= 6'd31);
  end

endmodule
