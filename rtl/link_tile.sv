// Link tile

module link_tile
  import link_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Lanes
  input  logic         lane0_rx_clk,
  input  logic         lane1_rx_clk,
  input  logic         lane2_rx_clk,
  input  logic         lane3_rx_clk,
  input  logic [31:0]  lane0_rx_data,
  input  logic [31:0]  lane1_rx_data,
  input  logic [31:0]  lane2_rx_data,
  input  logic [31:0]  lane3_rx_data,
  output logic [31:0]  lane0_tx_data,
  output logic [31:0]  lane1_tx_data,
  output logic [31:0]  lane2_tx_data,
  output logic [31:0]  lane3_tx_data,
  input  logic         rx_rst_n,

  // Receive bus
  output logic         rx_tlp_valid,
  input  logic         rx_tlp_ready,
  output logic [127:0] rx_tlp_data,
  output logic         rx_tlp_sop,
  output logic         rx_tlp_eop,
  output logic [1:0]   rx_tlp_sop_dword,
  output logic [1:0]   rx_tlp_eop_dword,
  output logic         rx_tlp_error,

  // Transmit bus
  input  logic         tx_tlp_valid,
  output logic         tx_tlp_ready,
  input  logic [127:0] tx_tlp_data,
  input  logic         tx_tlp_sop,
  input  logic         tx_tlp_eop,
  input  logic [1:0]   tx_tlp_sop_dword,
  input  logic [1:0]   tx_tlp_eop_dword,

  // Credits
  input  logic         credit_release_valid,
  input  logic [1:0]   credit_release_class,
  input  logic [3:0]   credit_release_header,
  input  logic [7:0]   credit_release_data,
  input  logic         credit_rx_empty,
  output logic         credit_tx_limit_valid,
  output logic [1:0]   credit_tx_limit_class,
  output logic [7:0]   credit_tx_limit_header,
  output logic [11:0]  credit_tx_limit_data,
  output logic         credit_tx_limit_infinite_header,
  output logic         credit_tx_limit_infinite_data,

  // Link state
  input  logic [3:0]   link_state,
  output logic         link_dl_up,
  output logic         link_retrain,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [35:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [35:0]  ring_out_data,

  // Scan, stitched after placement
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // Resets

  logic             core_reset;
  logic             rx_core_reset;
  logic             rx_core_reset_clocked;
  logic             ring_reset;
  logic [LANES-1:0] lane_reset;
  // One synchronizer samples the joined reset as data, the others take it at once
  /* verilator lint_off SYNCASYNCNET */
  logic             receive_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [LANES-1:0] lane_clk;

  // Join the receive and core resets so that both halves of every elastic
  // buffer are always reset together
  assign receive_rst_n = rx_rst_n && core_rst_n;
  assign lane_clk = {lane3_rx_clk, lane2_rx_clk, lane1_rx_clk, lane0_rx_clk};

  reset_sync u_reset_sync_core (
    .clk(core_clk),
    .reset_n_async(core_rst_n),
    .reset(core_reset)
  );

  reset_sync u_reset_sync_rx_core (
    .clk(core_clk),
    .reset_n_async(receive_rst_n),
    .reset(rx_core_reset)
  );

  // The LCRC check and the receive bus's link side decide together whether a
  // TLP ended before the receive reset, and NEXT_RCV_SEQ follows that decision,
  // so they take the reset at a clock edge.
  reset_sync #(.CLOCKED_ASSERT(1'b1)) u_reset_sync_rx_core_clocked (
    .clk(core_clk),
    .reset_n_async(receive_rst_n),
    .reset(rx_core_reset_clocked)
  );

  // The ring node keeps its request toggle and held fields through a ring
  // reset, and the root must not tear a flit that a node still takes.
  reset_sync #(.CLOCKED_ASSERT(1'b1)) u_reset_sync_ring (
    .clk(ring_clk),
    .reset_n_async(ring_rst_n),
    .reset(ring_reset)
  );

  reset_sync u_reset_sync_lane0 (
    .clk(lane0_rx_clk),
    .reset_n_async(receive_rst_n),
    .reset(lane_reset[0])
  );

  reset_sync u_reset_sync_lane1 (
    .clk(lane1_rx_clk),
    .reset_n_async(receive_rst_n),
    .reset(lane_reset[1])
  );

  reset_sync u_reset_sync_lane2 (
    .clk(lane2_rx_clk),
    .reset_n_async(receive_rst_n),
    .reset(lane_reset[2])
  );

  reset_sync u_reset_sync_lane3 (
    .clk(lane3_rx_clk),
    .reset_n_async(receive_rst_n),
    .reset(lane_reset[3])
  );

  // Link control

  logic       dl_active;
  logic       dl_reset;
  logic       link_l0;
  logic [1:0] dl_state;
  logic [3:0] link_state_q;
  logic       initfc_request;
  logic       initfc_phase;
  logic       force_retrain;
  logic       link_retrain_request;
  logic       rx_framing_error;
  logic       buffer_retrain;
  logic       rx_beats_held;

  logic        dllp_ack_valid;
  logic        dllp_nak_valid;
  logic [11:0] dllp_ack_seq;
  logic        dllp_fc_valid;
  logic [1:0]  dllp_fc_kind;
  logic [1:0]  dllp_fc_class;
  logic [7:0]  dllp_fc_header;
  logic [11:0] dllp_fc_data;
  logic [1:0]  dllp_bad;

  link_control u_link_control (
    .clk(core_clk),
    .reset(core_reset),
    .link_state(link_state),
    .credit_rx_empty(credit_rx_empty),
    .rx_beats_held(rx_beats_held),
    .dllp_fc_valid(dllp_fc_valid),
    .dllp_fc_kind(dllp_fc_kind),
    .dllp_fc_class(dllp_fc_class),
    .link_retrain_request(link_retrain_request),
    .rx_framing_error(rx_framing_error),
    .force_retrain(force_retrain),
    .buffer_retrain(buffer_retrain),
    .dl_active(dl_active),
    .dl_reset(dl_reset),
    .link_l0(link_l0),
    .dl_state(dl_state),
    .link_state_q(link_state_q),
    .initfc_request(initfc_request),
    .initfc_phase(initfc_phase),
    .link_dl_up(link_dl_up),
    .link_retrain(link_retrain)
  );

  // Receive front end

  logic             rxb_valid;
  logic [127:0]     rxb_data;
  logic             rxb_block_start;
  logic             rxb_block_end;
  logic             rxb_sds;
  logic             rxb_error;
  logic             rxb_aligned;
  logic [LANES-1:0][31:0] lane_rx_data;

  // Elastic buffer errors and watermark settings, between the front end and the registers
  logic [LANES-1:0] overflow_record;
  logic [LANES-1:0] underflow_record;
  logic [LANES-1:0][4:0] eb_add_watermark;
  logic [LANES-1:0][4:0] eb_drop_watermark;

  assign lane_rx_data = {lane3_rx_data, lane2_rx_data, lane1_rx_data, lane0_rx_data};

  rx_front_end u_rx_front_end (
    .clk(core_clk),
    .reset(rx_core_reset),
    .lane_clk(lane_clk),
    .lane_reset(lane_reset),
    .lane_data(lane_rx_data),
    .add_setting(eb_add_watermark),
    .drop_setting(eb_drop_watermark),
    .link_l0(link_l0),
    .rxb_valid(rxb_valid),
    .rxb_data(rxb_data),
    .rxb_block_start(rxb_block_start),
    .rxb_block_end(rxb_block_end),
    .rxb_sds(rxb_sds),
    .rxb_error(rxb_error),
    .rxb_aligned(rxb_aligned),
    .overflow_record(overflow_record),
    .underflow_record(underflow_record),
    .buffer_retrain(buffer_retrain)
  );

  // Receive link layer

  logic             rxf_valid;
  logic [127:0]     rxf_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       rxf_dword_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       rxf_stp;
  logic [3:0]       rxf_lcrc;
  logic [3:0]       rxf_tlp_dword;
  logic [3:0]       rxf_tlp_first;
  logic [3:0]       rxf_tlp_last;
  logic             rxf_abort;
  logic [1:0]       rxf_dllp_valid;
  logic [1:0][47:0] rxf_dllp;

  logic        rx_tlp_result_valid;
  logic        rx_tlp_result_good;
  logic        rx_tlp_result_duplicate;
  logic        rx_tlp_result_bad;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] rx_tlp_result_seq;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  rx_tlp_result_class;
  logic        rx_tlp_result_header;
  logic [7:0]  rx_tlp_result_data_credits;
  logic        rx_tlp_check_valid;
  logic        rx_tlp_check_error;
  logic [11:0] next_rcv_seq;
  logic        rx_bad_tlp;
  logic        rx_tlp_cut;
  logic        rx_overflow;

  rx_framer u_rx_framer (
    .clk(core_clk),
    .reset(rx_core_reset),
    .link_l0(link_l0),
    .rxb_valid(rxb_valid),
    .rxb_data(rxb_data),
    .rxb_block_start(rxb_block_start),
    .rxb_block_end(rxb_block_end),
    .rxb_sds(rxb_sds),
    .rxb_error(rxb_error),
    .rxb_aligned(rxb_aligned),
    .rxf_valid(rxf_valid),
    .rxf_data(rxf_data),
    .rxf_dword_valid(rxf_dword_valid),
    .rxf_stp(rxf_stp),
    .rxf_lcrc(rxf_lcrc),
    .rxf_tlp_dword(rxf_tlp_dword),
    .rxf_tlp_first(rxf_tlp_first),
    .rxf_tlp_last(rxf_tlp_last),
    .rxf_abort(rxf_abort),
    .rxf_dllp_valid(rxf_dllp_valid),
    .rxf_dllp(rxf_dllp),
    .rx_framing_error(rx_framing_error)
  );

  dllp_receiver u_dllp_receiver (
    .clk(core_clk),
    .reset(rx_core_reset),
    .rxf_dllp_valid(rxf_dllp_valid),
    .rxf_dllp(rxf_dllp),
    .dllp_ack_valid(dllp_ack_valid),
    .dllp_nak_valid(dllp_nak_valid),
    .dllp_ack_seq(dllp_ack_seq),
    .dllp_fc_valid(dllp_fc_valid),
    .dllp_fc_kind(dllp_fc_kind),
    .dllp_fc_class(dllp_fc_class),
    .dllp_fc_header(dllp_fc_header),
    .dllp_fc_data(dllp_fc_data),
    .dllp_bad(dllp_bad)
  );

  rx_lcrc u_rx_lcrc (
    .clk(core_clk),
    .reset(rx_core_reset_clocked),
    .core_reset(core_reset),
    .dl_reset(dl_reset),
    .rxf_valid(rxf_valid),
    .rxf_data(rxf_data),
    .rxf_stp(rxf_stp),
    .rxf_lcrc(rxf_lcrc),
    .rxf_tlp_dword(rxf_tlp_dword),
    .rxf_tlp_first(rxf_tlp_first),
    .rxf_abort(rxf_abort),
    .rx_tlp_cut(rx_tlp_cut),
    .rx_tlp_result_valid(rx_tlp_result_valid),
    .rx_tlp_result_good(rx_tlp_result_good),
    .rx_tlp_result_duplicate(rx_tlp_result_duplicate),
    .rx_tlp_result_bad(rx_tlp_result_bad),
    .rx_tlp_result_seq(rx_tlp_result_seq),
    .rx_tlp_result_class(rx_tlp_result_class),
    .rx_tlp_result_header(rx_tlp_result_header),
    .rx_tlp_result_data_credits(rx_tlp_result_data_credits),
    .rx_tlp_check_valid(rx_tlp_check_valid),
    .rx_tlp_check_error(rx_tlp_check_error),
    .next_rcv_seq(next_rcv_seq),
    .rx_bad_tlp(rx_bad_tlp)
  );

  rx_tlp_output u_rx_tlp_output (
    .clk(core_clk),
    .reset(core_reset),
    .rx_core_reset(rx_core_reset),
    .rx_core_reset_clocked(rx_core_reset_clocked),
    .rxf_valid(rxf_valid),
    .rxf_data(rxf_data),
    .rxf_tlp_dword(rxf_tlp_dword),
    .rxf_tlp_first(rxf_tlp_first),
    .rxf_tlp_last(rxf_tlp_last),
    .rxf_lcrc(rxf_lcrc),
    .rxf_abort(rxf_abort),
    .rx_tlp_check_valid(rx_tlp_check_valid),
    .rx_tlp_check_error(rx_tlp_check_error),
    .rx_tlp_cut(rx_tlp_cut),
    .rx_tlp_valid(rx_tlp_valid),
    .rx_tlp_ready(rx_tlp_ready),
    .rx_tlp_data(rx_tlp_data),
    .rx_tlp_sop(rx_tlp_sop),
    .rx_tlp_eop(rx_tlp_eop),
    .rx_tlp_sop_dword(rx_tlp_sop_dword),
    .rx_tlp_eop_dword(rx_tlp_eop_dword),
    .rx_tlp_error(rx_tlp_error),
    .rx_beats_held(rx_beats_held),
    .rx_overflow(rx_overflow)
  );

  // Acknowledgement and credits

  logic        ack_request;
  logic        nak_request;
  logic [11:0] acknak_seq;
  logic        acknak_taken;
  logic        skp_defer_request;
  logic [15:0] ack_latency_limit;
  logic [15:0] replay_timer_limit;

  logic [2:0]       fc_request;
  logic [2:0][7:0]  fc_header;
  logic [2:0][11:0] fc_data;
  logic [2:0]       fc_taken;

  // Status nets with no consumer in this tile, left for synthesis to trim
  /* verilator lint_off UNUSEDSIGNAL */
  logic             ack_overdue;
  logic [2:0][7:0]  credits_received_header;
  logic [2:0][11:0] credits_received_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ack_nak_scheduler u_ack_nak_scheduler (
    .clk(core_clk),
    .reset(core_reset),
    .dl_reset(dl_reset),
    .rx_tlp_result_valid(rx_tlp_result_valid),
    .rx_tlp_result_good(rx_tlp_result_good),
    .rx_tlp_result_duplicate(rx_tlp_result_duplicate),
    .rx_tlp_result_bad(rx_tlp_result_bad),
    .next_rcv_seq(next_rcv_seq),
    .ack_latency_limit(ack_latency_limit),
    .ack_request(ack_request),
    .nak_request(nak_request),
    .acknak_seq(acknak_seq),
    .acknak_taken(acknak_taken),
    .ack_overdue(ack_overdue),
    .skp_defer_request(skp_defer_request)
  );

  credit_counters u_credit_counters (
    .clk(core_clk),
    .reset(core_reset),
    .dl_reset(dl_reset),
    .dl_active(dl_active),
    .scan_enable(scan_enable),
    .credit_release_valid(credit_release_valid),
    .credit_release_class(credit_release_class),
    .credit_release_header(credit_release_header),
    .credit_release_data(credit_release_data),
    .rx_tlp_result_valid(rx_tlp_result_valid),
    .rx_tlp_result_good(rx_tlp_result_good),
    .rx_tlp_result_class(rx_tlp_result_class),
    .rx_tlp_result_header(rx_tlp_result_header),
    .rx_tlp_result_data_credits(rx_tlp_result_data_credits),
    .fc_request(fc_request),
    .fc_header(fc_header),
    .fc_data(fc_data),
    .fc_taken(fc_taken),
    .credits_received_header(credits_received_header),
    .credits_received_data(credits_received_data),
    .dllp_fc_valid(dllp_fc_valid),
    .dllp_fc_kind(dllp_fc_kind),
    .dllp_fc_class(dllp_fc_class),
    .dllp_fc_header(dllp_fc_header),
    .dllp_fc_data(dllp_fc_data),
    .credit_tx_limit_valid(credit_tx_limit_valid),
    .credit_tx_limit_class(credit_tx_limit_class),
    .credit_tx_limit_header(credit_tx_limit_header),
    .credit_tx_limit_data(credit_tx_limit_data),
    .credit_tx_limit_infinite_header(credit_tx_limit_infinite_header),
    .credit_tx_limit_infinite_data(credit_tx_limit_infinite_data)
  );

  // Transmit TLP path and replay buffer

  localparam int ENTRY_COUNT_WIDTH = $clog2(REPLAY_INDEX_DEPTH + 1);

  logic [9:0]                   lines_free;
  logic [ENTRY_COUNT_WIDTH-1:0] entries_free;
  logic                         replay_pending;
  logic                         replay_active;
  logic                         replay_started;
  logic [1:0]                   replay_num;
  logic                         alloc_valid;
  logic [4:0]                   alloc_lines;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [10:0]  beat_tlp_dwords;

  logic         line_valid;
  logic [127:0] line_data;
  logic         line_first;
  logic         line_last;
  logic [1:0]   line_last_dwords;
  logic         entry_valid;
  logic [11:0]  entry_seq;
  logic [4:0]   entry_lines;
  logic [1:0]   entry_last_dwords;
  logic         crc_line_valid;
  logic [127:0] crc_line_data;

  logic         tlp_line_valid;
  logic         tlp_line_ready;
  logic [127:0] tlp_line_data;
  logic         tlp_line_first;
  logic         tlp_line_last;
  logic [1:0]   tlp_line_last_dwords;
  logic         tlp_line_replay;

  tx_tlp_input u_tx_tlp_input (
    .clk(core_clk),
    .reset(core_reset),
    .dl_reset(dl_reset),
    .dl_active(dl_active),
    .tx_tlp_valid(tx_tlp_valid),
    .tx_tlp_ready(tx_tlp_ready),
    .tx_tlp_data(tx_tlp_data),
    .tx_tlp_sop(tx_tlp_sop),
    .tx_tlp_eop(tx_tlp_eop),
    .tx_tlp_sop_dword(tx_tlp_sop_dword),
    .tx_tlp_eop_dword(tx_tlp_eop_dword),
    .lines_free(lines_free),
    .entries_free(entries_free),
    .replay_pending(replay_pending),
    .replay_active(replay_active),
    .alloc_valid(alloc_valid),
    .alloc_lines(alloc_lines),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_sop(beat_sop),
    .beat_eop(beat_eop),
    .beat_tlp_dwords(beat_tlp_dwords)
  );

  tx_sequencer u_tx_sequencer (
    .clk(core_clk),
    .reset(core_reset),
    .dl_reset(dl_reset),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_sop(beat_sop),
    .beat_eop(beat_eop),
    .beat_tlp_dwords(beat_tlp_dwords),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_first(line_first),
    .line_last(line_last),
    .line_last_dwords(line_last_dwords),
    .entry_valid(entry_valid),
    .entry_seq(entry_seq),
    .entry_lines(entry_lines),
    .entry_last_dwords(entry_last_dwords)
  );

  tx_lcrc u_tx_lcrc (
    .clk(core_clk),
    .reset(core_reset),
    .dl_reset(dl_reset),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_first(line_first),
    .line_last(line_last),
    .line_last_dwords(line_last_dwords),
    .crc_line_valid(crc_line_valid),
    .crc_line_data(crc_line_data)
  );

  replay_buffer u_replay_buffer (
    .clk(core_clk),
    .reset(core_reset),
    .dl_reset(dl_reset),
    .scan_enable(scan_enable),
    .alloc_valid(alloc_valid),
    .alloc_lines(alloc_lines),
    .lines_free(lines_free),
    .entries_free(entries_free),
    .entry_valid(entry_valid),
    .entry_seq(entry_seq),
    .entry_lines(entry_lines),
    .entry_last_dwords(entry_last_dwords),
    .crc_line_valid(crc_line_valid),
    .crc_line_data(crc_line_data),
    .dllp_ack_valid(dllp_ack_valid),
    .dllp_nak_valid(dllp_nak_valid),
    .dllp_ack_seq(dllp_ack_seq),
    .replay_timer_limit(replay_timer_limit),
    .tlp_line_valid(tlp_line_valid),
    .tlp_line_ready(tlp_line_ready),
    .tlp_line_data(tlp_line_data),
    .tlp_line_first(tlp_line_first),
    .tlp_line_last(tlp_line_last),
    .tlp_line_last_dwords(tlp_line_last_dwords),
    .tlp_line_replay(tlp_line_replay),
    .replay_pending(replay_pending),
    .replay_active(replay_active),
    .replay_started(replay_started),
    .replay_num(replay_num),
    .link_retrain_request(link_retrain_request)
  );

  // DLLP transmitter, framer and lanes

  logic        dllp_valid;
  logic [63:0] dllp_data;
  logic        dllp_is_acknak;
  logic        dllp_urgent;
  logic        dllp_ready;

  logic                   txw_active;
  logic                   txw_valid;
  logic                   txw_block_start;
  logic                   txw_os;
  logic                   txw_eieos;
  logic [LANES-1:0][31:0] txw_data;

  logic                   pipe_active;
  logic                   pipe_valid;
  logic                   pipe_block_start;
  logic                   pipe_os;
  logic                   pipe_eieos;
  logic [LANES-1:0][31:0] pipe_data;

  dllp_transmitter u_dllp_transmitter (
    .clk(core_clk),
    .reset(core_reset),
    .ack_request(ack_request),
    .nak_request(nak_request),
    .acknak_seq(acknak_seq),
    .acknak_taken(acknak_taken),
    .fc_request(fc_request),
    .fc_header(fc_header),
    .fc_data(fc_data),
    .fc_taken(fc_taken),
    .initfc_request(initfc_request),
    .initfc_phase(initfc_phase),
    .dllp_valid(dllp_valid),
    .dllp_data(dllp_data),
    .dllp_is_acknak(dllp_is_acknak),
    .dllp_urgent(dllp_urgent),
    .dllp_ready(dllp_ready)
  );

  tx_framer u_tx_framer (
    .clk(core_clk),
    .reset(core_reset),
    .link_l0(link_l0),
    .tlp_line_valid(tlp_line_valid),
    .tlp_line_data(tlp_line_data),
    .tlp_line_first(tlp_line_first),
    .tlp_line_last(tlp_line_last),
    .tlp_line_last_dwords(tlp_line_last_dwords),
    .tlp_line_replay(tlp_line_replay),
    .tlp_line_ready(tlp_line_ready),
    .dllp_valid(dllp_valid),
    .dllp_data(dllp_data),
    .dllp_is_acknak(dllp_is_acknak),
    .dllp_urgent(dllp_urgent),
    .dllp_ready(dllp_ready),
    .skp_defer_request(skp_defer_request),
    .replay_pending(replay_pending),
    .txw_active(txw_active),
    .txw_valid(txw_valid),
    .txw_block_start(txw_block_start),
    .txw_os(txw_os),
    .txw_eieos(txw_eieos),
    .txw_data(txw_data)
  );

  tx_lane_pipeline u_tx_lane_pipeline (
    .clk(core_clk),
    .reset(core_reset),
    .txw_active(txw_active),
    .txw_valid(txw_valid),
    .txw_block_start(txw_block_start),
    .txw_os(txw_os),
    .txw_eieos(txw_eieos),
    .txw_data(txw_data),
    .pipe_active(pipe_active),
    .pipe_valid(pipe_valid),
    .pipe_block_start(pipe_block_start),
    .pipe_os(pipe_os),
    .pipe_eieos(pipe_eieos),
    .pipe_data(pipe_data)
  );

  logic [LANES-1:0]       scr_active;
  logic [LANES-1:0]       scr_valid;
  logic [LANES-1:0]       scr_block_start;
  logic [LANES-1:0]       scr_os;
  logic [LANES-1:0][31:0] scr_data;

  tx_scrambler #(.LANE(0)) u_tx_scrambler_lane0 (
    .clk(core_clk),
    .reset(core_reset),
    .pipe_active(pipe_active),
    .pipe_valid(pipe_valid),
    .pipe_block_start(pipe_block_start),
    .pipe_os(pipe_os),
    .pipe_eieos(pipe_eieos),
    .pipe_data(pipe_data[0]),
    .scr_active(scr_active[0]),
    .scr_valid(scr_valid[0]),
    .scr_block_start(scr_block_start[0]),
    .scr_os(scr_os[0]),
    .scr_data(scr_data[0])
  );

  tx_gearbox u_tx_gearbox_lane0 (
    .clk(core_clk),
    .reset(core_reset),
    .scr_active(scr_active[0]),
    .scr_valid(scr_valid[0]),
    .scr_block_start(scr_block_start[0]),
    .scr_os(scr_os[0]),
    .scr_data(scr_data[0]),
    .lane_tx_data(lane0_tx_data)
  );

  tx_scrambler #(.LANE(1)) u_tx_scrambler_lane1 (
    .clk(core_clk),
    .reset(core_reset),
    .pipe_active(pipe_active),
    .pipe_valid(pipe_valid),
    .pipe_block_start(pipe_block_start),
    .pipe_os(pipe_os),
    .pipe_eieos(pipe_eieos),
    .pipe_data(pipe_data[1]),
    .scr_active(scr_active[1]),
    .scr_valid(scr_valid[1]),
    .scr_block_start(scr_block_start[1]),
    .scr_os(scr_os[1]),
    .scr_data(scr_data[1])
  );

  tx_gearbox u_tx_gearbox_lane1 (
    .clk(core_clk),
    .reset(core_reset),
    .scr_active(scr_active[1]),
    .scr_valid(scr_valid[1]),
    .scr_block_start(scr_block_start[1]),
    .scr_os(scr_os[1]),
    .scr_data(scr_data[1]),
    .lane_tx_data(lane1_tx_data)
  );

  tx_scrambler #(.LANE(2)) u_tx_scrambler_lane2 (
    .clk(core_clk),
    .reset(core_reset),
    .pipe_active(pipe_active),
    .pipe_valid(pipe_valid),
    .pipe_block_start(pipe_block_start),
    .pipe_os(pipe_os),
    .pipe_eieos(pipe_eieos),
    .pipe_data(pipe_data[2]),
    .scr_active(scr_active[2]),
    .scr_valid(scr_valid[2]),
    .scr_block_start(scr_block_start[2]),
    .scr_os(scr_os[2]),
    .scr_data(scr_data[2])
  );

  tx_gearbox u_tx_gearbox_lane2 (
    .clk(core_clk),
    .reset(core_reset),
    .scr_active(scr_active[2]),
    .scr_valid(scr_valid[2]),
    .scr_block_start(scr_block_start[2]),
    .scr_os(scr_os[2]),
    .scr_data(scr_data[2]),
    .lane_tx_data(lane2_tx_data)
  );

  tx_scrambler #(.LANE(3)) u_tx_scrambler_lane3 (
    .clk(core_clk),
    .reset(core_reset),
    .pipe_active(pipe_active),
    .pipe_valid(pipe_valid),
    .pipe_block_start(pipe_block_start),
    .pipe_os(pipe_os),
    .pipe_eieos(pipe_eieos),
    .pipe_data(pipe_data[3]),
    .scr_active(scr_active[3]),
    .scr_valid(scr_valid[3]),
    .scr_block_start(scr_block_start[3]),
    .scr_os(scr_os[3]),
    .scr_data(scr_data[3])
  );

  tx_gearbox u_tx_gearbox_lane3 (
    .clk(core_clk),
    .reset(core_reset),
    .scr_active(scr_active[3]),
    .scr_valid(scr_valid[3]),
    .scr_block_start(scr_block_start[3]),
    .scr_os(scr_os[3]),
    .scr_data(scr_data[3]),
    .lane_tx_data(lane3_tx_data)
  );


  // Register ring node and register map

  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_address;
  logic [15:0] access_data;
  logic        response_valid;
  logic [15:0] response_data;
  logic        response_error;

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_enable(scan_enable),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_error(response_error)
  );

  tile_registers u_tile_registers (
    .clk(core_clk),
    .reset(core_reset),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_error(response_error),
    .dl_up(link_dl_up),
    .dl_state(dl_state),
    .link_state(link_state_q),
    .replay_num(replay_num),
    .rx_bad_tlp(rx_bad_tlp),
    .rx_bad_dllp(dllp_bad),
    .replay_started(replay_started),
    .rx_overflow(rx_overflow),
    .rx_framing_error(rx_framing_error),
    .overflow_record(overflow_record),
    .underflow_record(underflow_record),
    .force_retrain(force_retrain),
    .replay_timer_limit(replay_timer_limit),
    .ack_latency_limit(ack_latency_limit),
    .eb_add_watermark(eb_add_watermark),
    .eb_drop_watermark(eb_drop_watermark)
  );

endmodule
