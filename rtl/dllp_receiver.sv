// DLLP receiver

module dllp_receiver
  import link_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // DLLPs from the framer, slot 0 first on the link, CRC field zero when good
  input  logic [1:0]       rxf_dllp_valid,
  input  logic [1:0][47:0] rxf_dllp,

  // ACK and NAK
  output logic             dllp_ack_valid,
  output logic             dllp_nak_valid,
  output logic [11:0]      dllp_ack_seq,

  // Flow control
  output logic             dllp_fc_valid,
  output logic [1:0]       dllp_fc_kind,
  output logic [1:0]       dllp_fc_class,
  output logic [7:0]       dllp_fc_header,
  output logic [11:0]      dllp_fc_data,

  output logic [1:0]       dllp_bad
);

  localparam logic [1:0] KIND_INITFC1 = 2'd1;
  localparam logic [1:0] KIND_INITFC2 = 2'd2;
  localparam logic [1:0] KIND_UPDATEFC = 2'd3;
  localparam int FC_QUEUE_ENTRIES = 3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  class_code;
    logic [7:0]  header;
    logic [11:0] data;
  } flow_control_t;

  // Check and decode each slot
  logic [1:0]                slot_ack;
  logic [1:0]                slot_nak;
  logic [1:0]                slot_fc;
  logic [1:0]                slot_bad;
  logic [1:0][11:0]          slot_seq;
  flow_control_t [1:0]       slot_flow;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [7:0] type_byte;
      logic       crc_good;
      logic       flow_type;
      type_byte = rxf_dllp[slot][7:0];
      // The framer checks the CRC-16 and leaves zero in the CRC field of a good DLLP
      crc_good = (rxf_dllp[slot][47:32] == 16'h0);
      flow_type = (type_byte == DLLP_INITFC1_P) || (type_byte == DLLP_INITFC1_NP) || (type_byte == DLLP_INITFC1_CPL)
                  || (type_byte == DLLP_INITFC2_P) || (type_byte == DLLP_INITFC2_NP) || (type_byte == DLLP_INITFC2_CPL)
                  || (type_byte == DLLP_UPDATEFC_P) || (type_byte == DLLP_UPDATEFC_NP) || (type_byte == DLLP_UPDATEFC_CPL);

      slot_ack[slot] = rxf_dllp_valid[slot] && crc_good && (type_byte == DLLP_ACK);
      slot_nak[slot] = rxf_dllp_valid[slot] && crc_good && (type_byte == DLLP_NAK);
      slot_fc[slot] = rxf_dllp_valid[slot] && crc_good && flow_type;
      slot_bad[slot] = rxf_dllp_valid[slot] && !(slot_ack[slot] || slot_nak[slot] || slot_fc[slot]);
      slot_seq[slot] = {rxf_dllp[slot][19:16], rxf_dllp[slot][31:24]};

      // Type byte 4xh InitFC1, Cxh InitFC2, 8xh UpdateFC; class in bits 5:4
      case (type_byte[7:6])
        2'b01: slot_flow[slot].kind = KIND_INITFC1;
        2'b11: slot_flow[slot].kind = KIND_INITFC2;
        default: slot_flow[slot].kind = KIND_UPDATEFC;
      endcase
      slot_flow[slot].class_code = type_byte[5:4];
      slot_flow[slot].header = {rxf_dllp[slot][13:8], rxf_dllp[slot][23:22]};
      slot_flow[slot].data = {rxf_dllp[slot][19:16], rxf_dllp[slot][31:24]};
    end
  end

  // Merge the ACKs and NAKs of one beat as if taken in link order
  // Slot 1 is dropped when it names a sequence number before slot 0's, because slot 0 has
  // already acknowledged past it. A distance of 2048 or more modulo 4096 puts it before.
  // Otherwise slot 1's sequence number stands, and the beat is a NAK if either DLLP is one.
  logic [11:0] seq_distance;
  logic        slot1_older;
  logic        slot1_used;
  logic        ack_any;
  logic        nak_any;

  assign seq_distance = slot_seq[1] - slot_seq[0];
  assign slot1_older = (slot_ack[0] || slot_nak[0]) && (seq_distance >= 12'h800);
  assign slot1_used = (slot_ack[1] || slot_nak[1]) && !slot1_older;
  assign ack_any = slot_ack[0] || (slot_ack[1] && slot1_used);
  assign nak_any = slot_nak[0] || (slot_nak[1] && slot1_used);

  always_ff @(posedge clk) begin
    if (reset) begin
      dllp_ack_valid <= 1'b0;
      dllp_nak_valid <= 1'b0;
    end else begin
      dllp_ack_valid <= ack_any && !nak_any;
      dllp_nak_valid <= nak_any;
    end
  end

  always_ff @(posedge clk) begin
    dllp_ack_seq <= slot1_used ? slot_seq[1] : slot_seq[0];
  end

  // Flow control DLLPs leave one a cycle; a second one in the same beat
  // waits in a short queue
  flow_control_t [FC_QUEUE_ENTRIES-1:0] queue;
  logic [1:0]                           queue_count;
  flow_control_t [FC_QUEUE_ENTRIES+1:0] pending;
  logic [2:0]                           pending_count;

  always_comb begin
    pending = '0;
    pending_count = {1'b0, queue_count};
    for (int index = 0; index < FC_QUEUE_ENTRIES; index++) begin
      pending[index] = queue[index];
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_fc[slot]) begin
        pending[pending_count] = slot_flow[slot];
        pending_count = pending_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      dllp_fc_valid <= 1'b0;
    end else begin
      dllp_fc_valid <= (pending_count != 3'd0);
      if (pending_count > 3'(FC_QUEUE_ENTRIES)) begin
        queue_count <= 2'(FC_QUEUE_ENTRIES);
      end else if (pending_count != 3'd0) begin
        queue_count <= 2'(pending_count - 3'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < FC_QUEUE_ENTRIES; index++) begin
      queue[index] <= pending[index + 1];
    end
    dllp_fc_kind <= pending[0].kind;
    dllp_fc_class <= pending[0].class_code;
    dllp_fc_header <= pending[0].header;
    dllp_fc_data <= pending[0].data;
  end

  // Count the bad DLLPs of the beat, up to two
  always_ff @(posedge clk) begin
    if (reset) begin
      dllp_bad <= 2'd0;
    end else begin
      dllp_bad <= 2'(slot_bad[0]) + 2'(slot_bad[1]);
    end
  end

endmodule
