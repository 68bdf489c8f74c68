// Data link control state machine

module link_control
  import link_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  // Physical link and switch core
  input  logic [3:0] link_state,
  input  logic       credit_rx_empty,
  input  logic       rx_beats_held,

  // Flow control DLLPs received
  input  logic       dllp_fc_valid,
  input  logic [1:0] dllp_fc_kind,
  input  logic [1:0] dllp_fc_class,

  // Retrain causes
  input  logic       link_retrain_request,
  input  logic       rx_framing_error,
  input  logic       force_retrain,
  input  logic       buffer_retrain,

  // Link layer state to the other units
  output logic       dl_active,
  output logic       dl_reset,
  output logic       link_l0,
  output logic [1:0] dl_state,
  output logic [3:0] link_state_q,
  output logic       initfc_request,
  output logic       initfc_phase,

  // Switch core side
  output logic       link_dl_up,
  output logic       link_retrain
);

  typedef enum logic [1:0] {
    DL_INACTIVE = 2'd0,
    DL_FC_INIT1 = 2'd1,
    DL_FC_INIT2 = 2'd2,
    DL_ACTIVE   = 2'd3
  } dl_state_t;

  localparam logic [1:0] FC_KIND_INIT1 = 2'd1;
  localparam logic [1:0] FC_KIND_INIT2 = 2'd2;
  localparam logic [1:0] FC_KIND_UPDATE = 2'd3;
  localparam int RX_QUIET_CYCLES = 7;

  dl_state_t  state;
  dl_state_t  state_next;
  logic       physical_up;
  logic       rx_empty_q;
  logic       empty_seen;
  logic [2:0] rx_quiet;
  logic [2:0] initfc_seen;
  logic [2:0] initfc_seen_next;
  logic       init_fc_received;
  logic       init2_fc_received;
  logic       retrain_event;

  // Register the tile-edge inputs before any logic, then decode the link state
  always_ff @(posedge clk) begin
    if (reset) begin
      link_state_q <= LINK_DETECT;
      rx_empty_q <= 1'b0;
      physical_up <= 1'b0;
      link_l0 <= 1'b0;
    end else begin
      link_state_q <= link_state;
      rx_empty_q <= credit_rx_empty;
      physical_up <= (link_state_q == LINK_L0) || (link_state_q == LINK_RECOVERY);
      link_l0 <= (link_state_q == LINK_L0);
    end
  end

  // Decode received flow control DLLPs
  assign init_fc_received = dllp_fc_valid && ((dllp_fc_kind == FC_KIND_INIT1) || (dllp_fc_kind == FC_KIND_INIT2));
  assign init2_fc_received = dllp_fc_valid && ((dllp_fc_kind == FC_KIND_INIT2) || (dllp_fc_kind == FC_KIND_UPDATE));

  always_comb begin
    initfc_seen_next = initfc_seen;
    if (init_fc_received && dllp_fc_class != 2'd3) begin
      initfc_seen_next[dllp_fc_class] = 1'b1;
    end
  end

  // Select the next DL state
  always_comb begin
    state_next = state;
    case (state)
      DL_INACTIVE: begin
        if (physical_up && empty_seen) begin
          state_next = DL_FC_INIT1;
        end
      end
      DL_FC_INIT1: begin
        if (initfc_seen_next == 3'b111) begin
          state_next = DL_FC_INIT2;
        end
      end
      DL_FC_INIT2: begin
        if (init2_fc_received) begin
          state_next = DL_ACTIVE;
        end
      end
      default: begin
        state_next = DL_ACTIVE;
      end
    endcase
    if (!physical_up) begin
      state_next = DL_INACTIVE;
    end
  end

  // Hold the DL state and the InitFC record
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= DL_INACTIVE;
      initfc_seen <= '0;
    end else begin
      state <= state_next;
      if (state == DL_FC_INIT1) begin
        initfc_seen <= initfc_seen_next;
      end else begin
        initfc_seen <= '0;
      end
    end
  end

  // Count the cycles in DL_Inactive since the tile last held a received beat
  // Received TLPs of the old link still leave the framer in the first 6 cycles
  // of DL_Inactive, so a report counts only after 7 quiet cycles. The count
  // waits on every beat kept for the bus, not on rx_tlp_valid, because a
  // receive reset holds the valid low and the kept beats leave after it.
  always_ff @(posedge clk) begin
    if (reset || state != DL_INACTIVE || rx_beats_held) begin
      rx_quiet <= '0;
    end else if (rx_quiet != 3'(RX_QUIET_CYCLES)) begin
      rx_quiet <= rx_quiet + 3'd1;
    end
  end

  // Require an empty receive buffer report after every link down, once no
  // received TLP of the old link can still reach the switch core
  always_ff @(posedge clk) begin
    if (reset) begin
      empty_seen <= 1'b0;
    end else if (state != DL_INACTIVE) begin
      empty_seen <= 1'b0;
    end else if (rx_empty_q && rx_quiet == 3'(RX_QUIET_CYCLES)) begin
      empty_seen <= 1'b1;
    end
  end

  // Drive registered state outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      dl_active <= 1'b0;
      link_dl_up <= 1'b0;
      dl_reset <= 1'b1;
      dl_state <= DL_INACTIVE;
      initfc_request <= 1'b0;
      initfc_phase <= 1'b0;
    end else begin
      dl_active <= (state_next == DL_ACTIVE);
      link_dl_up <= (state_next == DL_ACTIVE);
      dl_reset <= (state_next == DL_INACTIVE);
      dl_state <= state_next;
      initfc_request <= (state_next == DL_FC_INIT1) || (state_next == DL_FC_INIT2);
      initfc_phase <= (state_next == DL_FC_INIT2);
    end
  end

  // Pulse retrain once per burst of causes
  assign retrain_event = link_retrain_request || rx_framing_error || force_retrain || (buffer_retrain && link_l0);

  always_ff @(posedge clk) begin
    if (reset) begin
      link_retrain <= 1'b0;
    end else begin
      link_retrain <= retrain_event && !link_retrain;
    end
  end

endmodule
