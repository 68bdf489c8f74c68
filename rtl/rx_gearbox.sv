// Receive gearbox

module rx_gearbox
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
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
  logic [31:0] run_first;
  logic [31:0] run_second;
  logic [31:0] run_third;
  logic [31:0] run_fourth;
  logic        load;
  logic [4:0]  load_offset;
  logic [4:0]  found_offset;

  // Block state
  logic        aligned;
  logic [5:0]  header_offset;
  logic [1:0]  block_word;
  logic        skip;
  logic [1:0]  error_count;
  logic        lost_pending;

  // Extraction
  logic [65:0] block_window;
  logic [63:0] payload_window;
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

  // Follow each offset through the four words of the block
  always_ff @(posedge clk) begin
    if (reset) begin
      run_first <= '0;
      run_second <= '0;
      run_third <= '0;
      run_fourth <= '0;
    end else begin
      run_first <= start_match & {32{history_filled[2]}};
      run_second <= run_first & body_match;
      run_third <= run_second & body_match;
      run_fourth <= run_third & body_match;
    end
  end

  // Encode the lowest matching offset
  always_comb begin
    found_offset = '0;
    for (int offset = 31; offset >= 0; offset--) begin
      if (run_fourth[offset]) begin
        found_offset = 5'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load <= 1'b0;
      load_offset <= '0;
    end else begin
      load <= |run_fourth;
      load_offset <= found_offset;
    end
  end

  // Extract the payload word and header two words behind the search; the header
  // offset runs from 1 to 32 so that a word leaves in the cycle its last bit arrives
  assign block_window = {history[2], history[3], history[4][31:30]};
  assign payload_window = {history[2], history[3]};
  assign payload = 32'(payload_window >> header_offset);
  assign header = 2'(block_window >> header_offset);

  assign emit = aligned & ~skip;
  assign header_bad = (header != SYNC_DATA) && (header != SYNC_ORDERED_SET);

  // Count bad headers from the registered word 0 of each block; the fourth in a row
  // drops the alignment after the word that follows it
  assign header_checked = word_valid && (word_index == 2'd0);
  assign lose = header_checked && header_error && (error_count == 2'd3);

  // Step to the next word, and to the next block header after word 3
  always_comb begin
    step_offset = header_offset;
    step_word = block_word;
    step_skip = 1'b0;
    step_aligned = aligned & ~lose;
    if (emit) begin
      step_word = block_word + 2'd1;
      if (block_word == 2'd3) begin
        step_skip = header_offset >= 6'd31;
        step_offset = step_skip ? header_offset - 6'd30 : header_offset + 6'd2;
      end
    end
  end

  // Place the block after a found EIEOS
  assign load_skip = load_offset == 5'd31;
  assign load_header = load_skip ? 6'd1 : {1'b0, load_offset} + 6'd2;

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

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      header_offset <= '0;
      block_word <= '0;
      skip <= 1'b0;
      error_count <= '0;
    end else if (load) begin
      aligned <= 1'b1;
      header_offset <= load_header;
      block_word <= '0;
      skip <= load_skip;
      error_count <= '0;
    end else begin
      aligned <= step_aligned;
      header_offset <= step_offset;
      block_word <= step_word;
      skip <= step_skip;
      if (header_checked) begin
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
