// Lane deskew and unstriping

module lane_deskew
  import link_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    link_l0,
  input  logic [LANES-1:0][45:0]  read_word,
  input  logic [LANES-1:0]        read_fresh,
  input  logic [LANES-1:0][5:0]   fill,
  input  logic [LANES-1:0]        live,
  input  logic [LANES-1:0]        fresh_ready,
  input  logic [LANES-1:0]        add_request,
  input  logic [LANES-1:0]        drop_request,
  input  logic [LANES-1:0]        eb_overflow,
  input  logic [LANES-1:0]        eb_underflow,
  output logic [LANES-1:0]        read_request,
  output logic [LANES-1:0]        read_skip,
  output logic [LANES-1:0]        resync,
  output logic                    advance,
  output logic [5:0]              advance_words,
  output logic                    rxb_valid,
  output logic [127:0]            rxb_data,
  output logic                    rxb_block_start,
  output logic                    rxb_block_end,
  output logic                    rxb_sds,
  output logic                    rxb_error,
  output logic                    rxb_aligned,
  output logic [LANES-1:0]        wait_overflow,
  output logic                    deskew_fault
);

  // Elastic buffer word fields
  localparam int FIELD_INDEX = 34;
  localparam int FIELD_DATA = 36;
  localparam int FIELD_SKP = 37;
  localparam int FIELD_SDS = 38;
  localparam int FIELD_EIEOS = 39;
  localparam int FIELD_ALIGN_END = 40;
  localparam int FIELD_PAUSE = 41;
  localparam int FIELD_HEADER_ERROR = 42;
  localparam int FIELD_ALIGNMENT_LOST = 43;

  // Fill of the latest lane when reading starts again after a fault
  localparam logic [5:0] RESYNC_FILL = 6'd10;

  // Longest hold before the lanes count as not deskewable
  localparam logic [4:0] HOLD_LIMIT = 5'(2 * MAX_LANE_SKEW + 4);

  // Words between two gearbox pauses
  localparam logic [6:0] FRAME_WORDS = 7'd64;

  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_READ,
    LANE_HOLD
  } lane_state_t;

  lane_state_t [LANES-1:0] state;
  lane_state_t [LANES-1:0] state_next;
  logic [LANES-1:0]        loaded;
  logic [LANES-1:0]        loaded_next;
  logic [LANES-1:0]        hold_sds;
  logic [LANES-1:0]        hold_sds_next;
  logic [LANES-1:0]        hold_loaded_next;
  logic [LANES-1:0][1:0]   previous_index;
  logic [LANES-1:0]        previous_skp;
  logic [LANES-1:0]        previous_skip;

  logic [5:0] lower_fill_low;
  logic [5:0] lower_fill_high;
  logic [5:0] lowest_fill_held;
  logic       all_idle;
  logic       idle_before;
  logic       group_start;
  logic [LANES-1:0][6:0] frame_count;
  logic [LANES-1:0]      idle_slot;
  logic [4:0] hold_timer;
  logic       aligned;
  logic       sds_sent;
  logic       add_waited;

  logic [LANES-1:0]      slot;
  logic [LANES-1:0]      in_hold;
  logic [LANES-1:0]      take;
  logic [LANES-1:0]      word_data;
  logic [LANES-1:0]      word_error;
  logic [LANES-1:0]      content_differs;
  logic [LANES-1:0]      at_skp_third;
  logic                  all_loaded;
  logic                  all_sds;
  logic                  any_sds;
  logic                  hold_types_match;
  logic                  add_due;
  logic                  drop_due;
  logic                  release_hold;
  logic                  release_next;
  logic                  sds_sent_next;
  logic                  add_waited_next;
  logic                  sds_now;
  logic                  add_now;
  logic                  aligned_now;
  logic                  take_mismatch;
  logic                  content_mismatch;
  logic                  hold_mismatch;
  logic                  hold_timeout;
  logic                  fault;
  logic                  fault_held;
  logic                  beat;
  logic                  aligned_next;
  logic [127:0]          beat_data;

  // Let each lane follow its own gearbox pauses until the lanes are in step, then lane 0
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot[lane] = aligned_now ? !idle_slot[0] : !idle_slot[lane];
    end
  end

  // Group decisions at a hold
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_hold[lane] = state[lane] == LANE_HOLD;
    end
  end

  assign all_sds = &hold_sds;
  assign any_sds = |hold_sds;
  assign hold_types_match = all_sds || !any_sds;
  assign add_due = aligned && (|add_request);
  assign drop_due = aligned && (&drop_request);
  assign sds_now = all_loaded && all_sds && !sds_sent && !fault_held;
  assign add_now = all_loaded && !any_sds && add_due && !add_waited;
  assign aligned_now = aligned || release_hold;

  // Take fresh reads, or the held words on release
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      take[lane] = ((state[lane] == LANE_READ) && read_fresh[lane]) || (in_hold[lane] && release_hold);
      word_data[lane] = read_word[lane][FIELD_DATA];
      word_error[lane] = read_word[lane][FIELD_HEADER_ERROR] || read_word[lane][FIELD_ALIGNMENT_LOST];
      content_differs[lane] = read_word[lane][FIELD_EIEOS:FIELD_INDEX] != read_word[0][FIELD_EIEOS:FIELD_INDEX];
    end
  end

  // Check that deskewed lanes stay in step
  assign take_mismatch = aligned_now && (|take) && !(&take);
  assign content_mismatch = aligned_now && (&take) && (|content_differs);
  assign hold_mismatch = all_loaded && !hold_types_match;
  assign hold_timeout = hold_timer == HOLD_LIMIT;
  assign fault = !fault_held &&
                 (take_mismatch || content_mismatch || hold_mismatch || hold_timeout ||
                  (|eb_overflow) || (|eb_underflow));

  assign deskew_fault = fault;

  assign beat = aligned_now && (&take) && (&word_data) && !content_mismatch;

  // Find the third word of a SKP block from the last two reads
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      at_skp_third[lane] = previous_skp[lane] && !previous_skip[lane] &&
                           (((previous_index[lane] == 2'd0) && read_fresh[lane]) ||
                            ((previous_index[lane] == 2'd1) && !read_fresh[lane]));
    end
  end

  // Issue reads in lockstep, hold at a SKP or SDS end, drop one SKP word when full
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      resync[lane] = (state[lane] == LANE_IDLE) || fault_held;
      read_request[lane] = slot[lane] && !fault_held &&
                           ((state[lane] == LANE_READ) || (in_hold[lane] && (!loaded[lane] || release_hold)));
      read_skip[lane] = slot[lane] && drop_due && (state[lane] == LANE_READ) && at_skp_third[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      previous_index[lane] <= read_word[lane][FIELD_INDEX +: 2];
      previous_skp[lane] <= read_word[lane][FIELD_SKP];
      previous_skip[lane] <= read_skip[lane] && read_request[lane];
    end
  end

  // Resynchronize all lanes in the cycle after a fault, and hold them so outside L0 without a
  // fault, so that the next L0 starts them as after a stopped stream
  always_ff @(posedge clk) begin
    if (reset) begin
      fault_held <= 1'b0;
    end else begin
      fault_held <= fault || !link_l0;
    end
  end

  // Restart all lanes together by one common step, so that the latest lane holds the
  // resync fill and the lanes keep their offsets for the deskew that follows
  always_comb begin
    all_idle = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (state[lane] != LANE_IDLE) begin
        all_idle = 1'b0;
      end
    end
  end

  // Take the lowest fill in two registered steps, which only makes it more cautious
  always_ff @(posedge clk) begin
    if (reset) begin
      lower_fill_low <= '0;
      lower_fill_high <= '0;
      lowest_fill_held <= '0;
      idle_before <= 1'b0;
    end else begin
      lower_fill_low <= (fill[1] < fill[0]) ? fill[1] : fill[0];
      lower_fill_high <= (fill[3] < fill[2]) ? fill[3] : fill[2];
      lowest_fill_held <= (lower_fill_high < lower_fill_low) ? lower_fill_high : lower_fill_low;
      idle_before <= all_idle;
    end
  end

  assign group_start = all_idle && idle_before && !fault_held && !advance && (&live) &&
                       (lowest_fill_held >= RESYNC_FILL);

  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
      advance_words <= '0;
    end else begin
      advance <= group_start;
      advance_words <= (lowest_fill_held >= RESYNC_FILL) ? lowest_fill_held - RESYNC_FILL : 6'd0;
    end
  end

  // Lane states
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      state_next[lane] = state[lane];
      loaded_next[lane] = loaded[lane];
      hold_sds_next[lane] = hold_sds[lane];
      if (fault_held) begin
        state_next[lane] = LANE_IDLE;
        loaded_next[lane] = 1'b0;
        hold_sds_next[lane] = 1'b0;
      end else begin
        case (state[lane])
          LANE_IDLE: begin
            if (fresh_ready[lane] || advance) begin
              state_next[lane] = LANE_READ;
            end
          end
          LANE_READ: begin
            if (take[lane] && read_word[lane][FIELD_ALIGN_END]) begin
              state_next[lane] = LANE_HOLD;
              loaded_next[lane] = read_request[lane];
              hold_sds_next[lane] = read_word[lane][FIELD_SDS];
            end
          end
          default: begin
            if (release_hold) begin
              state_next[lane] = LANE_READ;
              loaded_next[lane] = 1'b0;
              hold_sds_next[lane] = 1'b0;
            end else if (read_request[lane]) begin
              loaded_next[lane] = 1'b1;
            end
          end
        endcase
      end
      hold_loaded_next[lane] = (state_next[lane] == LANE_HOLD) && loaded_next[lane];
    end
  end

  // Flag an overflow that only the wait at a hold explains. The fill may grow by one word a held
  // cycle and two more for the pointer synchronizer, and a lane written faster is not flagged.
  localparam logic [6:0] WAIT_GROWTH_MARGIN = 7'd2;

  logic [LANES-1:0][6:0] wait_base;
  logic [LANES-1:0][6:0] wait_level;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      wait_level[lane] = {1'b0, fill[lane]} + 7'd32 - {2'b0, hold_timer};
      wait_overflow[lane] = in_hold[lane] && loaded[lane] && (wait_level[lane] <= wait_base[lane] + WAIT_GROWTH_MARGIN);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!in_hold[lane] || !loaded[lane]) begin
        wait_base[lane] <= wait_level[lane];
      end
    end
  end

  // Register the lane states, and whether every lane holds its next word
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= {LANES{LANE_IDLE}};
      loaded <= '0;
      hold_sds <= '0;
      all_loaded <= 1'b0;
    end else begin
      state <= state_next;
      loaded <= loaded_next;
      hold_sds <= hold_sds_next;
      all_loaded <= &hold_loaded_next;
    end
  end

  // Leave out the read slot after the word before each gearbox pause, or after a whole
  // frame of words without a pause. Words are counted, not cycles, so that holds do not
  // move the slot.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset || (state[lane] == LANE_IDLE)) begin
        idle_slot[lane] <= 1'b0;
        frame_count[lane] <= '0;
      end else begin
        idle_slot[lane] <= take[lane] && (read_word[lane][FIELD_PAUSE] || (frame_count[lane] == FRAME_WORDS));
        if (take[lane]) begin
          frame_count[lane] <= read_word[lane][FIELD_PAUSE] ? 7'd0 : frame_count[lane] + 7'd1;
        end
      end
    end
  end

  // Group state
  always_ff @(posedge clk) begin
    if (reset || fault_held || !(|in_hold) || release_hold) begin
      hold_timer <= '0;
    end else begin
      hold_timer <= hold_timer + 5'd1;
    end
  end

  assign aligned_next = !fault && !fault_held && (aligned_now || sds_now);
  assign sds_sent_next = !fault_held && !release_hold && (sds_sent || sds_now);
  assign add_waited_next = !fault_held && !release_hold && (add_waited || add_now);

  // Decide the release a cycle ahead, once every lane holds the same kind of ordered set
  // and the SDS pulse or the added SKP word has had its cycle
  assign release_next = !fault && (&hold_loaded_next) && ((&hold_sds_next) || !(|hold_sds_next)) &&
                        ((|hold_sds_next) ? sds_sent_next : (!(aligned_next && (|add_request)) || add_waited_next));

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      sds_sent <= 1'b0;
      add_waited <= 1'b0;
      release_hold <= 1'b0;
    end else begin
      aligned <= aligned_next;
      sds_sent <= sds_sent_next;
      add_waited <= add_waited_next;
      release_hold <= release_next;
    end
  end

  // Unstripe, with byte d of lane l as byte l of dword d
  always_comb begin
    for (int dword = 0; dword < 4; dword++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        beat_data[32 * dword + 8 * lane +: 8] = read_word[lane][8 * dword +: 8];
      end
    end
  end

  // Register the beat
  always_ff @(posedge clk) begin
    if (reset) begin
      rxb_valid <= 1'b0;
      rxb_block_start <= 1'b0;
      rxb_block_end <= 1'b0;
      rxb_sds <= 1'b0;
      rxb_error <= 1'b0;
      rxb_aligned <= 1'b0;
    end else begin
      rxb_valid <= beat;
      rxb_block_start <= beat && (read_word[0][FIELD_INDEX +: 2] == 2'd0);
      rxb_block_end <= beat && (read_word[0][FIELD_INDEX +: 2] == 2'd3);
      rxb_sds <= sds_now && !fault;
      rxb_error <= fault || (|(take & word_error));
      rxb_aligned <= aligned_next;
    end
  end

  always_ff @(posedge clk) begin
    rxb_data <= beat_data;
  end

endmodule
