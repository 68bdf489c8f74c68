// Tile register map

module tile_registers
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Access from the ring node
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [15:0] access_data,
  output logic        response_valid,
  output logic [15:0] response_data,
  output logic        response_error,

  // Status
  input  logic        dl_up,
  input  logic [1:0]  dl_state,
  input  logic [3:0]  link_state,
  input  logic [1:0]  replay_num,

  // Event pulses
  input  logic        rx_bad_tlp,
  input  logic [1:0]  rx_bad_dllp,
  input  logic        replay_started,
  input  logic        rx_overflow,
  input  logic        rx_framing_error,
  input  logic [LANES-1:0] overflow_record,
  input  logic [LANES-1:0] underflow_record,

  // Control outputs
  output logic        force_retrain,
  output logic [15:0] replay_timer_limit,
  output logic [15:0] ack_latency_limit,
  output logic [LANES-1:0][4:0] eb_add_watermark,
  output logic [LANES-1:0][4:0] eb_drop_watermark
);

  localparam int COUNTERS = 5;
  localparam int COUNT_BAD_TLP = 0;
  localparam int COUNT_BAD_DLLP = 1;
  localparam int COUNT_REPLAY = 2;
  localparam int COUNT_OVERFLOW = 3;
  localparam int COUNT_FRAMING = 4;

  logic [15:0]         counter [COUNTERS];
  logic [1:0]          counter_event [COUNTERS];
  logic [16:0]         counter_sum [COUNTERS];
  logic [COUNTERS-1:0] counter_clear;
  logic                write_access;
  logic [15:0]         read_data;
  logic                read_error;
  logic                watermark_access;
  logic [1:0]          watermark_lane;
  logic                watermark_legal;
  logic                watermark_refused;
  logic [LANES-1:0]    overflow_status;
  logic [LANES-1:0]    underflow_status;
  logic                status_clear;

  assign write_access = access_valid && access_write;

  // Gather the events of the cycle; two bad DLLPs can share a beat
  assign counter_event[COUNT_BAD_TLP] = {1'b0, rx_bad_tlp};
  assign counter_event[COUNT_BAD_DLLP] = rx_bad_dllp;
  assign counter_event[COUNT_REPLAY] = {1'b0, replay_started};
  assign counter_event[COUNT_OVERFLOW] = {1'b0, rx_overflow};
  assign counter_event[COUNT_FRAMING] = {1'b0, rx_framing_error};

  assign counter_clear[COUNT_BAD_TLP] = write_access && (access_address == REG_RX_BAD_TLP);
  assign counter_clear[COUNT_BAD_DLLP] = write_access && (access_address == REG_RX_BAD_DLLP);
  assign counter_clear[COUNT_REPLAY] = write_access && (access_address == REG_REPLAY_COUNT);
  assign counter_clear[COUNT_OVERFLOW] = write_access && (access_address == REG_RX_OVERFLOW);
  assign counter_clear[COUNT_FRAMING] = write_access && (access_address == REG_FRAMING_ERROR);

  // Count events, saturating
  // The events in the cycle of a clearing write are kept, so the counter restarts at their number.
  always_comb begin
    for (int counter_index = 0; counter_index < COUNTERS; counter_index++) begin
      counter_sum[counter_index] = 17'(counter[counter_index]) + 17'(counter_event[counter_index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int counter_index = 0; counter_index < COUNTERS; counter_index++) begin
      if (reset) begin
        counter[counter_index] <= '0;
      end else if (counter_clear[counter_index]) begin
        counter[counter_index] <= 16'(counter_event[counter_index]);
      end else if (counter_event[counter_index] != 2'd0) begin
        counter[counter_index] <= counter_sum[counter_index][16] ? 16'hFFFF : counter_sum[counter_index][15:0];
      end
    end
  end

  // Hold the writable registers
  always_ff @(posedge clk) begin
    if (reset) begin
      force_retrain <= 1'b0;
      replay_timer_limit <= 16'(REPLAY_TIMER_LIMIT);
      ack_latency_limit <= 16'(ACK_LATENCY_LIMIT);
    end else begin
      force_retrain <= write_access && (access_address == REG_CONTROL) && access_data[0];
      if (write_access && access_address == REG_REPLAY_TIMER_LIMIT) begin
        replay_timer_limit <= access_data;
      end
      if (write_access && access_address == REG_ACK_LATENCY_LIMIT) begin
        ack_latency_limit <= access_data;
      end
    end
  end

  // Accept a watermark write only when both fields are in range
  assign watermark_access = access_address[5:2] == REG_EB_WATERMARK_BASE[5:2];
  assign watermark_lane = access_address[1:0];
  assign watermark_legal = (access_data[4:0] >= EB_ADD_WATERMARK_MIN) && (access_data[4:0] <= EB_ADD_WATERMARK_MAX) &&
                           (access_data[12:8] >= EB_DROP_WATERMARK_MIN) && (access_data[12:8] <= EB_DROP_WATERMARK_MAX);
  assign watermark_refused = access_write && watermark_access && !watermark_legal;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        eb_add_watermark[lane] <= EB_ADD_WATERMARK;
        eb_drop_watermark[lane] <= EB_DROP_WATERMARK;
      end else if (write_access && watermark_access && watermark_legal && (watermark_lane == 2'(lane))) begin
        eb_add_watermark[lane] <= access_data[4:0];
        eb_drop_watermark[lane] <= access_data[12:8];
      end
    end
  end

  // Sticky buffer errors, cleared by writing 1
  // A set in the cycle of a clearing write wins, so no error is lost.
  assign status_clear = write_access && (access_address == REG_EB_ERROR_STATUS);

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_status <= '0;
      underflow_status <= '0;
    end else begin
      overflow_status <= (overflow_status & ~(status_clear ? access_data[3:0] : 4'd0)) | overflow_record;
      underflow_status <= (underflow_status & ~(status_clear ? access_data[7:4] : 4'd0)) | underflow_record;
    end
  end

  // Decode reads
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (access_address)
      REG_STATUS: read_data = {7'd0, replay_num, link_state, dl_state, dl_up};
      REG_CONTROL: read_data = {15'd0, force_retrain};
      REG_RX_BAD_TLP: read_data = counter[COUNT_BAD_TLP];
      REG_RX_BAD_DLLP: read_data = counter[COUNT_BAD_DLLP];
      REG_REPLAY_COUNT: read_data = counter[COUNT_REPLAY];
      REG_RX_OVERFLOW: read_data = counter[COUNT_OVERFLOW];
      REG_FRAMING_ERROR: read_data = counter[COUNT_FRAMING];
      REG_REPLAY_TIMER_LIMIT: read_data = replay_timer_limit;
      REG_ACK_LATENCY_LIMIT: read_data = ack_latency_limit;
      REG_EB_WATERMARK_BASE, REG_EB_WATERMARK_BASE + 6'd1, REG_EB_WATERMARK_BASE + 6'd2, REG_EB_WATERMARK_BASE + 6'd3:
        read_data = {3'd0, eb_drop_watermark[watermark_lane], 3'd0, eb_add_watermark[watermark_lane]};
      REG_EB_ERROR_STATUS: read_data = {8'd0, underflow_status, overflow_status};
      default: read_error = 1'b1;
    endcase
  end

  // Register the response
  // A write answers with its own data, and a refused watermark write with the value that the
  // register keeps, which is never 0, so that you can tell it from a tile in reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_data <= '0;
      response_error <= 1'b0;
    end else begin
      response_valid <= access_valid;
      if (access_valid) begin
        response_data <= (access_write && !watermark_refused) ? access_data : read_data;
        response_error <= read_error || watermark_refused;
      end
    end
  end

endmodule
