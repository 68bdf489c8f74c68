// Receive front end

module rx_front_end
  import link_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [LANES-1:0]       lane_clk,
  input  logic [LANES-1:0]       lane_reset,
  input  logic [LANES-1:0][31:0] lane_data,
  input  logic [LANES-1:0][4:0]  add_setting,
  input  logic [LANES-1:0][4:0]  drop_setting,
  input  logic                   link_l0,
  output logic                   rxb_valid,
  output logic [127:0]           rxb_data,
  output logic                   rxb_block_start,
  output logic                   rxb_block_end,
  output logic                   rxb_sds,
  output logic                   rxb_error,
  output logic                   rxb_aligned,
  output logic [LANES-1:0]       overflow_record,
  output logic [LANES-1:0]       underflow_record,
  output logic                   buffer_retrain
);

  // Link in L0, as each lane clock sees it
  logic [LANES-1:0]        lane_l0;

  // Gearbox to descrambler
  logic [LANES-1:0]        word_valid;
  logic [LANES-1:0][31:0]  word_data;
  logic [LANES-1:0][1:0]   word_index;
  logic [LANES-1:0][1:0]   sync_header;
  logic [LANES-1:0]        header_error;
  logic [LANES-1:0]        alignment_lost;
  logic [LANES-1:0]        pause_next;
  logic [LANES-1:0]        reseed;

  // Descrambler to elastic buffer
  logic [LANES-1:0]        eb_valid;
  logic [LANES-1:0][45:0]  eb_word;

  // Elastic buffer read side
  logic [LANES-1:0][45:0]  read_word;
  logic [LANES-1:0]        read_fresh;
  logic [LANES-1:0][5:0]   fill;
  logic [LANES-1:0]        live;
  logic [LANES-1:0]        fresh_ready;
  logic                    advance;
  logic [5:0]              advance_words;
  logic [LANES-1:0]        add_request;
  logic [LANES-1:0]        drop_request;
  logic [LANES-1:0]        read_request;
  logic [LANES-1:0]        read_skip;
  logic [LANES-1:0]        resync;
  logic [LANES-1:0]        eb_overflow;
  logic [LANES-1:0]        eb_underflow;
  logic [LANES-1:0]        wait_overflow;
  logic                    deskew_fault;

  // Watermarks
  logic [LANES-1:0][4:0]   add_watermark;
  logic [LANES-1:0][4:0]   drop_watermark;
  logic                    watermark_load;

  assign watermark_load = rxb_block_start || !rxb_aligned;

  eb_watermark_source u_watermarks (
    .clk(clk),
    .reset(reset),
    .load(watermark_load),
    .add_setting(add_setting),
    .drop_setting(drop_setting),
    .add_watermark(add_watermark),
    .drop_watermark(drop_watermark)
  );

  // Lane 0
  sync_cell u_l0_sync_lane0 (
    .clk(lane_clk[0]),
    .data_in(link_l0),
    .data_out(lane_l0[0])
  );

  rx_gearbox u_gearbox_lane0 (
    .clk(lane_clk[0]),
    .reset(lane_reset[0]),
    .link_l0(lane_l0[0]),
    .rx_data(lane_data[0]),
    .word_valid(word_valid[0]),
    .word_data(word_data[0]),
    .word_index(word_index[0]),
    .sync_header(sync_header[0]),
    .header_error(header_error[0]),
    .alignment_lost(alignment_lost[0]),
    .pause_next(pause_next[0]),
    .reseed(reseed[0])
  );

  rx_descrambler #(.LANE(0)) u_descrambler_lane0 (
    .clk(lane_clk[0]),
    .reset(lane_reset[0]),
    .word_valid(word_valid[0]),
    .word_data(word_data[0]),
    .word_index(word_index[0]),
    .sync_header(sync_header[0]),
    .header_error(header_error[0]),
    .alignment_lost(alignment_lost[0]),
    .pause_next(pause_next[0]),
    .reseed(reseed[0]),
    .eb_valid(eb_valid[0]),
    .eb_word(eb_word[0])
  );

  elastic_buffer u_elastic_buffer_lane0 (
    .write_clk(lane_clk[0]),
    .write_reset(lane_reset[0]),
    .write_valid(eb_valid[0]),
    .write_word(eb_word[0]),
    .clk(clk),
    .reset(reset),
    .read_request(read_request[0]),
    .read_skip(read_skip[0]),
    .resync(resync[0]),
    .advance(advance),
    .advance_words(advance_words),
    .add_watermark(add_watermark[0]),
    .drop_watermark(drop_watermark[0]),
    .read_word(read_word[0]),
    .read_fresh(read_fresh[0]),
    .fill(fill[0]),
    .live(live[0]),
    .fresh_ready(fresh_ready[0]),
    .add_request(add_request[0]),
    .drop_request(drop_request[0]),
    .eb_overflow(eb_overflow[0]),
    .eb_underflow(eb_underflow[0])
  );

  // Lane 1
  sync_cell u_l0_sync_lane1 (
    .clk(lane_clk[1]),
    .data_in(link_l0),
    .data_out(lane_l0[1])
  );

  rx_gearbox u_gearbox_lane1 (
    .clk(lane_clk[1]),
    .reset(lane_reset[1]),
    .link_l0(lane_l0[1]),
    .rx_data(lane_data[1]),
    .word_valid(word_valid[1]),
    .word_data(word_data[1]),
    .word_index(word_index[1]),
    .sync_header(sync_header[1]),
    .header_error(header_error[1]),
    .alignment_lost(alignment_lost[1]),
    .pause_next(pause_next[1]),
    .reseed(reseed[1])
  );

  rx_descrambler #(.LANE(1)) u_descrambler_lane1 (
    .clk(lane_clk[1]),
    .reset(lane_reset[1]),
    .word_valid(word_valid[1]),
    .word_data(word_data[1]),
    .word_index(word_index[1]),
    .sync_header(sync_header[1]),
    .header_error(header_error[1]),
    .alignment_lost(alignment_lost[1]),
    .pause_next(pause_next[1]),
    .reseed(reseed[1]),
    .eb_valid(eb_valid[1]),
    .eb_word(eb_word[1])
  );

  elastic_buffer u_elastic_buffer_lane1 (
    .write_clk(lane_clk[1]),
    .write_reset(lane_reset[1]),
    .write_valid(eb_valid[1]),
    .write_word(eb_word[1]),
    .clk(clk),
    .reset(reset),
    .read_request(read_request[1]),
    .read_skip(read_skip[1]),
    .resync(resync[1]),
    .advance(advance),
    .advance_words(advance_words),
    .add_watermark(add_watermark[1]),
    .drop_watermark(drop_watermark[1]),
    .read_word(read_word[1]),
    .read_fresh(read_fresh[1]),
    .fill(fill[1]),
    .live(live[1]),
    .fresh_ready(fresh_ready[1]),
    .add_request(add_request[1]),
    .drop_request(drop_request[1]),
    .eb_overflow(eb_overflow[1]),
    .eb_underflow(eb_underflow[1])
  );

  // Lane 2
  sync_cell u_l0_sync_lane2 (
    .clk(lane_clk[2]),
    .data_in(link_l0),
    .data_out(lane_l0[2])
  );

  rx_gearbox u_gearbox_lane2 (
    .clk(lane_clk[2]),
    .reset(lane_reset[2]),
    .link_l0(lane_l0[2]),
    .rx_data(lane_data[2]),
    .word_valid(word_valid[2]),
    .word_data(word_data[2]),
    .word_index(word_index[2]),
    .sync_header(sync_header[2]),
    .header_error(header_error[2]),
    .alignment_lost(alignment_lost[2]),
    .pause_next(pause_next[2]),
    .reseed(reseed[2])
  );

  rx_descrambler #(.LANE(2)) u_descrambler_lane2 (
    .clk(lane_clk[2]),
    .reset(lane_reset[2]),
    .word_valid(word_valid[2]),
    .word_data(word_data[2]),
    .word_index(word_index[2]),
    .sync_header(sync_header[2]),
    .header_error(header_error[2]),
    .alignment_lost(alignment_lost[2]),
    .pause_next(pause_next[2]),
    .reseed(reseed[2]),
    .eb_valid(eb_valid[2]),
    .eb_word(eb_word[2])
  );

  elastic_buffer u_elastic_buffer_lane2 (
    .write_clk(lane_clk[2]),
    .write_reset(lane_reset[2]),
    .write_valid(eb_valid[2]),
    .write_word(eb_word[2]),
    .clk(clk),
    .reset(reset),
    .read_request(read_request[2]),
    .read_skip(read_skip[2]),
    .resync(resync[2]),
    .advance(advance),
    .advance_words(advance_words),
    .add_watermark(add_watermark[2]),
    .drop_watermark(drop_watermark[2]),
    .read_word(read_word[2]),
    .read_fresh(read_fresh[2]),
    .fill(fill[2]),
    .live(live[2]),
    .fresh_ready(fresh_ready[2]),
    .add_request(add_request[2]),
    .drop_request(drop_request[2]),
    .eb_overflow(eb_overflow[2]),
    .eb_underflow(eb_underflow[2])
  );

  // Lane 3
  sync_cell u_l0_sync_lane3 (
    .clk(lane_clk[3]),
    .data_in(link_l0),
    .data_out(lane_l0[3])
  );

  rx_gearbox u_gearbox_lane3 (
    .clk(lane_clk[3]),
    .reset(lane_reset[3]),
    .link_l0(lane_l0[3]),
    .rx_data(lane_data[3]),
    .word_valid(word_valid[3]),
    .word_data(word_data[3]),
    .word_index(word_index[3]),
    .sync_header(sync_header[3]),
    .header_error(header_error[3]),
    .alignment_lost(alignment_lost[3]),
    .pause_next(pause_next[3]),
    .reseed(reseed[3])
  );

  rx_descrambler #(.LANE(3)) u_descrambler_lane3 (
    .clk(lane_clk[3]),
    .reset(lane_reset[3]),
    .word_valid(word_valid[3]),
    .word_data(word_data[3]),
    .word_index(word_index[3]),
    .sync_header(sync_header[3]),
    .header_error(header_error[3]),
    .alignment_lost(alignment_lost[3]),
    .pause_next(pause_next[3]),
    .reseed(reseed[3]),
    .eb_valid(eb_valid[3]),
    .eb_word(eb_word[3])
  );

  elastic_buffer u_elastic_buffer_lane3 (
    .write_clk(lane_clk[3]),
    .write_reset(lane_reset[3]),
    .write_valid(eb_valid[3]),
    .write_word(eb_word[3]),
    .clk(clk),
    .reset(reset),
    .read_request(read_request[3]),
    .read_skip(read_skip[3]),
    .resync(resync[3]),
    .advance(advance),
    .advance_words(advance_words),
    .add_watermark(add_watermark[3]),
    .drop_watermark(drop_watermark[3]),
    .read_word(read_word[3]),
    .read_fresh(read_fresh[3]),
    .fill(fill[3]),
    .live(live[3]),
    .fresh_ready(fresh_ready[3]),
    .add_request(add_request[3]),
    .drop_request(drop_request[3]),
    .eb_overflow(eb_overflow[3]),
    .eb_underflow(eb_underflow[3])
  );

  // Deskew and unstripe
  lane_deskew u_deskew (
    .clk(clk),
    .reset(reset),
    .link_l0(link_l0),
    .read_word(read_word),
    .read_fresh(read_fresh),
    .fill(fill),
    .live(live),
    .fresh_ready(fresh_ready),
    .add_request(add_request),
    .drop_request(drop_request),
    .eb_overflow(eb_overflow),
    .eb_underflow(eb_underflow),
    .read_request(read_request),
    .read_skip(read_skip),
    .resync(resync),
    .advance(advance),
    .advance_words(advance_words),
    .rxb_valid(rxb_valid),
    .rxb_data(rxb_data),
    .rxb_block_start(rxb_block_start),
    .rxb_block_end(rxb_block_end),
    .rxb_sds(rxb_sds),
    .rxb_error(rxb_error),
    .rxb_aligned(rxb_aligned),
    .wait_overflow(wait_overflow),
    .deskew_fault(deskew_fault)
  );

  // Record the buffer errors
  // A stream that stops, as when the link leaves L0, always ends in an underflow. An
  // underflow therefore counts only if the lane's write pointer moved in the four cycles
  // before it and moves again in its cycle or the four after, so that a pause of nine
  // cycles or more is never recorded. live is high for the two cycles after a move.
  localparam logic [2:0] UNDERFLOW_WAIT = 3'd5;

  logic [LANES-1:0] live_before;
  logic [LANES-1:0] live_earlier;
  logic [LANES-1:0] underflow_held;
  logic [LANES-1:0] underflow_moved;
  logic [2:0]       underflow_age;
  logic             error_unaligned;
  logic             entry_unaligned;
  logic             entry_fault;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_record <= '0;
      underflow_record <= '0;
      live_before <= '0;
      live_earlier <= '0;
      underflow_held <= '0;
      underflow_moved <= '0;
      underflow_age <= '0;
      error_unaligned <= 1'b0;
    end else begin
      overflow_record <= eb_overflow & ~wait_overflow;
      underflow_record <= '0;
      live_before <= live;
      live_earlier <= live_before;
      if (|eb_underflow) begin
        underflow_held <= eb_underflow & (live | live_before | live_earlier);
        underflow_moved <= '0;
        underflow_age <= 3'd1;
      end else if (underflow_age != 3'd0) begin
        if (underflow_age >= 3'd2) begin
          underflow_moved <= underflow_moved | live;
        end
        if (underflow_age == UNDERFLOW_WAIT) begin
          underflow_record <= underflow_held & (underflow_moved | live);
          underflow_age <= 3'd0;
        end else begin
          underflow_age <= underflow_age + 3'd1;
        end
      end
      if ((|eb_overflow) || (|eb_underflow)) begin
        error_unaligned <= !rxb_aligned && !entry_unaligned;
      end
    end
  end

  // Ask for a retrain on every deskew fault from L0 entry up to the first SDS pulse, since the
  // restart can lie past the entry's only SDS and the framer then never sees a stream. A buffer
  // error there does not ask again through its record, and a fault in the cycle of the SDS pulse
  // is left to the framer, which already sees it.
  always_ff @(posedge clk) begin
    if (reset || !link_l0) begin
      entry_unaligned <= 1'b1;
    end else if (rxb_sds) begin
      entry_unaligned <= 1'b0;
    end
  end

  // Bound the wait for the first SDS pulse after L0 entry. When no lane finds block alignment, no
  // lane holds at the SDS and no deskew fault comes, so the wait itself asks for the retrain once
  // ENTRY_WAIT_CYCLES have passed in L0 without an SDS pulse, and again after each further
  // ENTRY_WAIT_CYCLES while the link stays in L0 without one.
  localparam int ENTRY_WAIT_CYCLES = 1024;
  localparam int ENTRY_WAIT_BITS = $clog2(ENTRY_WAIT_CYCLES);

  logic [ENTRY_WAIT_BITS-1:0] entry_wait;
  logic                       entry_timeout;

  always_ff @(posedge clk) begin
    if (reset || !link_l0 || !entry_unaligned) begin
      entry_wait <= '0;
    end else begin
      entry_wait <= entry_wait + 1'b1;
    end
  end

  assign entry_timeout = entry_unaligned && (entry_wait == ENTRY_WAIT_BITS'(ENTRY_WAIT_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_fault <= 1'b0;
    end else begin
      entry_fault <= (deskew_fault || entry_timeout) && entry_unaligned && !rxb_sds;
    end
  end

  // Ask for a retrain on an error outside a deskewed stream, which the framer does not see
  assign buffer_retrain = (((|overflow_record) || (|underflow_record)) && error_unaligned) || entry_fault;

endmodule
