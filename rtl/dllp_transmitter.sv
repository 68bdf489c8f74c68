// DLLP transmitter

module dllp_transmitter
  import link_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // ACK and NAK requests
  input  logic             ack_request,
  input  logic             nak_request,
  input  logic [11:0]      acknak_seq,
  output logic             acknak_taken,

  // UpdateFC requests, one per credit class
  input  logic [2:0]       fc_request,
  input  logic [2:0][7:0]  fc_header,
  input  logic [2:0][11:0] fc_data,
  output logic [2:0]       fc_taken,

  // InitFC requests
  input  logic             initfc_request,
  input  logic             initfc_phase,

  // Framer side
  output logic             dllp_valid,
  output logic [63:0]      dllp_data,
  output logic             dllp_is_acknak,
  output logic             dllp_urgent,
  input  logic             dllp_ready
);

  import link_crc_pkg::*;

  // Request sources
  localparam int SOURCES = 5;
  localparam int SOURCE_ACKNAK = 0;
  localparam int SOURCE_INITFC = 1;
  localparam int SOURCE_FC = 2;

  localparam int INITFC_TIMER_BITS = $clog2(INITFC_PERIOD);
  localparam int INITFC_TAKEN_COUNT = 2;
  localparam int FC_OVERDUE_CYCLES = 24;

  logic [SOURCES-1:0] held_source;
  logic [SOURCES-1:0] taken_source;
  logic [SOURCES-1:0] taken_last;
  logic [SOURCES-1:0] requests;
  logic [SOURCES-1:0] available_hold;
  logic [SOURCES-1:0] available_advance;
  logic [SOURCES-1:0] pick_hold;
  logic [SOURCES-1:0] pick_advance;
  logic [SOURCES-1:0][63:0] candidate;
  logic [63:0] data_hold;
  logic [63:0] data_advance;
  logic taken_now;
  logic [19:0] taken_fields;
  logic taken_nak;
  logic [SOURCES-1:0] still_current;
  logic [SOURCES-1:0] confirmed;
  logic [4:0] fc_age [3];
  logic [2:0] fc_overdue;
  logic fc_jumped;
  logic [2:0] fc_first;
  logic fc_jump_now;
  logic [2:0] overdue_hold;
  logic [2:0] overdue_advance;

  logic [1:0] initfc_index;
  logic [INITFC_TIMER_BITS-1:0] initfc_timer;
  logic initfc_timer_done;
  logic initfc_phase_last;
  logic initfc_pending;
  logic [7:0] initfc_type;

  // Pack the DLLP bytes and CRC into SDP and CRC dwords
  function automatic logic [63:0] frame_dllp(input logic [31:0] dllp_bytes);
    logic [15:0] crc;
    crc = dllp_crc16(dllp_bytes);
    return {crc, dllp_bytes[31:16], dllp_bytes[15:0], TOKEN_SDP};
  endfunction

  // Build FC bytes: type, header credits, data credits
  function automatic logic [31:0] fc_bytes(input logic [7:0] dllp_type, input logic [7:0] header, input logic [11:0] data);
    return {data[7:0], header[1:0], 2'b00, data[11:8], 2'b00, header[7:2], dllp_type};
  endfunction

  // Step through P, NP and Cpl, then repeat after the InitFC period
  // The period runs from the cycle the framer takes a set's first DLLP, so a set
  // held back behind the EIEOS and SDS of an L0 entry does not shorten the next
  // interval. The restart value is the count an unhindered first DLLP sees.
  assign initfc_timer_done = (initfc_timer == INITFC_TIMER_BITS'(INITFC_PERIOD - 1));

  always_ff @(posedge clk) begin
    if (reset || !initfc_request || (initfc_phase != initfc_phase_last)) begin
      initfc_index <= 2'd0;
      initfc_timer <= '0;
    end else begin
      if (taken_source[SOURCE_INITFC]) begin
        initfc_index <= initfc_index + 2'd1;
      end else if ((initfc_index == 2'd3) && initfc_timer_done) begin
        initfc_index <= 2'd0;
      end
      if (taken_source[SOURCE_INITFC] && (initfc_index == 2'd0)) begin
        initfc_timer <= INITFC_TIMER_BITS'(INITFC_TAKEN_COUNT);
      end else if ((initfc_index == 2'd3) && initfc_timer_done) begin
        initfc_timer <= '0;
      end else if (!initfc_timer_done) begin
        initfc_timer <= initfc_timer + 1'b1;
      end
    end
    initfc_phase_last <= initfc_phase;
  end

  // Offer no InitFC in the cycle that FC_INIT2 begins. The index still names the old set's
  // next class until the end of that cycle, and a DLLP loaded then would leave out of order.
  assign initfc_pending = initfc_request && (initfc_index != 2'd3) && (initfc_phase == initfc_phase_last);

  // Select the InitFC type of the current class
  always_comb begin
    case ({initfc_phase, initfc_index})
      3'b000: initfc_type = DLLP_INITFC1_P;
      3'b001: initfc_type = DLLP_INITFC1_NP;
      3'b010: initfc_type = DLLP_INITFC1_CPL;
      3'b100: initfc_type = DLLP_INITFC2_P;
      3'b101: initfc_type = DLLP_INITFC2_NP;
      default: initfc_type = DLLP_INITFC2_CPL;
    endcase
  end

  // Build every candidate DLLP in parallel
  always_comb begin
    candidate[SOURCE_ACKNAK] = frame_dllp({acknak_seq[7:0], 4'b0000, acknak_seq[11:8], 8'h00, nak_request ? DLLP_NAK : DLLP_ACK});
    candidate[SOURCE_INITFC] = frame_dllp(fc_bytes(initfc_type,
                                                   INIT_HEADER_CREDITS[initfc_index[1] ? 2 : initfc_index[0] ? 1 : 0],
                                                   INIT_DATA_CREDITS[initfc_index[1] ? 2 : initfc_index[0] ? 1 : 0]));
    candidate[SOURCE_FC + 0] = frame_dllp(fc_bytes(DLLP_UPDATEFC_P, fc_header[0], fc_data[0]));
    candidate[SOURCE_FC + 1] = frame_dllp(fc_bytes(DLLP_UPDATEFC_NP, fc_header[1], fc_data[1]));
    candidate[SOURCE_FC + 2] = frame_dllp(fc_bytes(DLLP_UPDATEFC_CPL, fc_header[2], fc_data[2]));
  end

  // Keep the fields of the DLLP the framer takes: sequence number or FC credits
  assign taken_now = dllp_valid && dllp_ready;
  assign taken_source = taken_now ? held_source : '0;

  always_ff @(posedge clk) begin
    if (taken_now) begin
      taken_fields <= {dllp_data[29:24], dllp_data[39:38], dllp_data[35:32], dllp_data[47:40]};
      taken_nak <= (dllp_data[23:16] == DLLP_NAK);
    end
  end

  // Confirm a taken DLLP only if the request still holds the values it carried,
  // because the requester may have refreshed them while the DLLP waited.
  always_comb begin
    still_current = '0;
    still_current[SOURCE_ACKNAK] = (acknak_seq == taken_fields[11:0]) && (nak_request == taken_nak);
    for (int class_index = 0; class_index < 3; class_index++) begin
      still_current[SOURCE_FC + class_index] = ({fc_header[class_index], fc_data[class_index]} == taken_fields);
    end
  end

  assign confirmed = taken_last & still_current;

  // Mask confirmed requests for the cycle the requester still shows them,
  // and the request taken this cycle
  assign requests = {fc_request, initfc_pending, ack_request || nak_request};
  assign available_hold = requests & ~confirmed;
  assign available_advance = available_hold & ~held_source;

  // Age UpdateFC requests; an overdue one goes ahead of an ACK
  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      if (reset || !fc_request[class_index] || confirmed[SOURCE_FC + class_index]) begin
        fc_age[class_index] <= '0;
      end else if (!fc_overdue[class_index]) begin
        fc_age[class_index] <= fc_age[class_index] + 1'b1;
      end
    end
  end

  always_comb begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      fc_overdue[class_index] = (fc_age[class_index] >= 5'(FC_OVERDUE_CYCLES));
    end
  end

  // Let an overdue UpdateFC pass an owed ACK once
  // An UpdateFC that has waited 24 cycles goes ahead of an owed ACK, but the ACK
  // then goes next, so that a burst of UpdateFCs delays it by one DLLP only.
  assign fc_jump_now = taken_now && |(held_source[SOURCE_FC +: 3] & fc_overdue) && ack_request && !nak_request;

  always_ff @(posedge clk) begin
    if (reset || !ack_request || (taken_now && held_source[SOURCE_ACKNAK])) begin
      fc_jumped <= 1'b0;
    end else if (fc_jump_now) begin
      fc_jumped <= 1'b1;
    end
  end

  assign overdue_hold = fc_jumped ? 3'b000 : fc_overdue;
  assign overdue_advance = (fc_jumped || fc_jump_now) ? 3'b000 : fc_overdue;

  // Rotate the UpdateFC classes from the one after the class taken last
  // With one UpdateFC passing each ACK, a fixed order let P and NP updates starve Cpl.
  always_ff @(posedge clk) begin
    if (reset) begin
      fc_first <= 3'b001;
    end else if (taken_now && |held_source[SOURCE_FC +: 3]) begin
      fc_first <= {held_source[SOURCE_FC + 1], held_source[SOURCE_FC], held_source[SOURCE_FC + 2]};
    end
  end

  // Pick in order: NAK, overdue UpdateFC, ACK, InitFC, UpdateFC
  function automatic logic [SOURCES-1:0] pick(input logic [SOURCES-1:0] available, input logic nak, input logic [2:0] overdue,
                                               input logic [2:0] first);
    logic [SOURCES-1:0] choice;
    int class_index;
    choice = '0;
    for (int offset = 2; offset >= 0; offset--) begin
      class_index = (first[1] ? 1 : first[2] ? 2 : 0) + offset;
      if (class_index > 2) class_index = class_index - 3;
      if (available[SOURCE_FC + class_index]) choice = SOURCES'(1) << (SOURCE_FC + class_index);
    end
    if (available[SOURCE_INITFC]) choice = SOURCES'(1) << SOURCE_INITFC;
    if (available[SOURCE_ACKNAK]) choice = SOURCES'(1) << SOURCE_ACKNAK;
    for (int offset = 2; offset >= 0; offset--) begin
      class_index = (first[1] ? 1 : first[2] ? 2 : 0) + offset;
      if (class_index > 2) class_index = class_index - 3;
      if (available[SOURCE_FC + class_index] && overdue[class_index]) choice = SOURCES'(1) << (SOURCE_FC + class_index);
    end
    if (available[SOURCE_ACKNAK] && nak) choice = SOURCES'(1) << SOURCE_ACKNAK;
    return choice;
  endfunction

  assign pick_hold = pick(available_hold, nak_request, overdue_hold, fc_first);
  assign pick_advance = pick(available_advance, nak_request, overdue_advance, fc_first);

  always_comb begin
    data_hold = '0;
    data_advance = '0;
    for (int source = 0; source < SOURCES; source++) begin
      data_hold = data_hold | (pick_hold[source] ? candidate[source] : '0);
      data_advance = data_advance | (pick_advance[source] ? candidate[source] : '0);
    end
  end

  // Load the presentation register every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      dllp_valid <= 1'b0;
      dllp_is_acknak <= 1'b0;
      dllp_urgent <= 1'b0;
      held_source <= '0;
      taken_last <= '0;
    end else begin
      dllp_valid <= taken_now ? |available_advance : |available_hold;
      dllp_is_acknak <= taken_now ? pick_advance[SOURCE_ACKNAK] : pick_hold[SOURCE_ACKNAK];
      dllp_urgent <= taken_now ? |(pick_advance[SOURCE_FC +: 3] & fc_overdue) : |(pick_hold[SOURCE_FC +: 3] & fc_overdue);
      held_source <= taken_now ? pick_advance : pick_hold;
      taken_last <= taken_source;
    end
  end

  always_ff @(posedge clk) begin
    dllp_data <= taken_now ? data_advance : data_hold;
  end

  // Report what the framer took, one cycle later
  assign acknak_taken = confirmed[SOURCE_ACKNAK];
  assign fc_taken = confirmed[SOURCE_FC +: 3];

endmodule
