// Elastic buffer

module elastic_buffer (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_valid,
  input  logic [45:0] write_word,
  input  logic        clk,
  input  logic        reset,
  input  logic        read_request,
  input  logic        read_skip,
  input  logic        resync,
  input  logic        advance,
  input  logic [5:0]  advance_words,
  input  logic [4:0]  add_watermark,
  input  logic [4:0]  drop_watermark,
  output logic [45:0] read_word,
  output logic        read_fresh,
  output logic [5:0]  fill,
  output logic        live,
  output logic        fresh_ready,
  output logic        add_request,
  output logic        drop_request,
  output logic        eb_overflow,
  output logic        eb_underflow
);

  // Fill levels in words, as seen by the read half
  localparam logic [5:0] OVERFLOW_FILL = 6'd28;
  localparam logic [5:0] READ_MIN_FILL = 6'd2;

  // Highest fill after a common move, the resync fill plus the largest skew and two
  localparam logic [5:0] MOVE_LIMIT_FILL = 6'd20;

  // Cycles from the first visible word of a new stream to the start of reading, so
  // that a gearbox pause among the first words does not change the latency
  localparam logic [3:0] START_WAIT = 4'd8;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int index = 4; index >= 0; index--) begin
      result[index] = result[index + 1] ^ value[index];
    end
    return result;
  endfunction

  logic [5:0] write_pointer;
  logic [5:0] write_pointer_gray;
  logic [5:0] synced_gray;
  logic [5:0] synced_pointer;
  logic [5:0] previous_pointer;
  logic [5:0] read_pointer;
  logic [2:0] settle;
  logic       settled;
  logic [1:0] quiet_count;
  logic [3:0] start_count;
  logic       fresh;
  logic       drain;
  logic       moved;
  logic       word_ready;
  logic       read_enable;
  logic [4:0] read_address;
  logic [5:0] excess;
  logic [5:0] move_words;

  // Write one word per valid cycle and publish the pointer in Gray code
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 6'd1;
      write_pointer_gray <= to_gray(write_pointer + 6'd1);
    end
  end

  eb_ram u_ram (
    .wclk(write_clk),
    .wen(write_valid),
    .waddr(write_pointer[4:0]),
    .wdata(write_word),
    .rclk(clk),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(read_word)
  );

  // Bring the write pointer into the core clock
  sync_cell #(.WIDTH(6)) u_pointer_sync (
    .clk(clk),
    .data_in(write_pointer_gray),
    .data_out(synced_gray)
  );

  // Ignore the pointer until the write half has left reset
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 3'd1;
    end
  end

  assign settled = &settle;

  always_ff @(posedge clk) begin
    if (reset || !settled) begin
      synced_pointer <= '0;
      fill <= '0;
    end else begin
      synced_pointer <= from_gray(synced_gray);
      fill <= synced_pointer - read_pointer;
    end
  end

  // Count cycles in which the write pointer stood still
  always_ff @(posedge clk) begin
    if (reset) begin
      previous_pointer <= '0;
      quiet_count <= '0;
    end else begin
      previous_pointer <= synced_pointer;
      if (synced_pointer != previous_pointer) begin
        quiet_count <= '0;
      end else if (quiet_count != 2'd3) begin
        quiet_count <= quiet_count + 2'd1;
      end
    end
  end

  assign live = quiet_count < 2'd2;

  // Discard what a stopped stream left, and start a new stream on a timer
  assign drain = resync && (quiet_count == 2'd3);

  always_ff @(posedge clk) begin
    if (reset || drain) begin
      fresh <= 1'b1;
    end else if (advance || read_enable) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !resync || !fresh || (fill == 6'd0)) begin
      start_count <= '0;
    end else if (start_count != START_WAIT) begin
      start_count <= start_count + 4'd1;
    end
  end

  assign fresh_ready = fresh && (start_count == START_WAIT);

  // Fill checks, one cycle behind the pointers
  assign word_ready = read_skip ? (fill > READ_MIN_FILL) : (fill >= READ_MIN_FILL);
  assign read_enable = read_request && word_ready && !resync;
  assign eb_underflow = read_request && !word_ready && !resync;
  assign eb_overflow = (fill >= OVERFLOW_FILL) && !resync && !moved;

  always_ff @(posedge clk) begin
    if (reset) begin
      add_request <= 1'b0;
      drop_request <= 1'b0;
    end else begin
      add_request <= fill < {1'b0, add_watermark};
      drop_request <= fill > {1'b0, drop_watermark};
    end
  end

  // Move with the other lanes, and further if this lane ran far ahead of them. The step
  // is registered, which is safe because the fill only grows while the lanes wait.
  assign excess = fill - MOVE_LIMIT_FILL;

  always_ff @(posedge clk) begin
    if (reset) begin
      move_words <= '0;
    end else begin
      move_words <= ((fill > MOVE_LIMIT_FILL) && (excess > advance_words)) ? excess : advance_words;
    end
  end

  // Step, skip one word, or move the read pointer
  assign read_address = read_skip ? read_pointer[4:0] + 5'd1 : read_pointer[4:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      read_fresh <= 1'b0;
      moved <= 1'b0;
    end else begin
      read_fresh <= read_enable;
      moved <= advance || drain;
      if (drain) begin
        read_pointer <= synced_pointer;
      end else if (advance) begin
        read_pointer <= read_pointer + move_words;
      end else if (read_enable) begin
        read_pointer <= read_pointer + (read_skip ? 6'd2 : 6'd1);
      end
    end
  end

endmodule
