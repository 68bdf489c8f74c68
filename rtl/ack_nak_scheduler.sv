// ACK and NAK scheduler

module ack_nak_scheduler (
  input  logic        clk,
  input  logic        reset,
  input  logic        dl_reset,

  // Receive check results
  input  logic        rx_tlp_result_valid,
  input  logic        rx_tlp_result_good,
  input  logic        rx_tlp_result_duplicate,
  input  logic        rx_tlp_result_bad,
  input  logic [11:0] next_rcv_seq,

  // Latency limit register
  input  logic [15:0] ack_latency_limit,

  // DLLP transmitter side
  output logic        ack_request,
  output logic        nak_request,
  output logic [11:0] acknak_seq,
  input  logic        acknak_taken,
  output logic        ack_overdue,
  output logic        skp_defer_request
);

  logic        ack_owed;
  logic        nak_scheduled;
  logic        nak_owed;
  logic [15:0] latency_count;

  logic        result_good;
  logic        result_duplicate;
  logic        result_nak;
  logic        ack_owed_next;
  logic        nak_owed_next;

  // Classify the result of this cycle
  assign result_good = rx_tlp_result_valid && rx_tlp_result_good;
  assign result_duplicate = rx_tlp_result_valid && rx_tlp_result_duplicate && !rx_tlp_result_good;
  assign result_nak = rx_tlp_result_valid && rx_tlp_result_bad && !rx_tlp_result_good && !rx_tlp_result_duplicate && !nak_scheduled;

  // Clear owed DLLPs when taken, unless a new result arrives in the same cycle
  always_comb begin
    ack_owed_next = ack_owed;
    nak_owed_next = nak_owed;
    if (acknak_taken) begin
      ack_owed_next = 1'b0;
      nak_owed_next = 1'b0;
    end
    if (result_good || result_duplicate) begin
      ack_owed_next = 1'b1;
    end
    // A good TLP ends NAK_SCHEDULED, so a NAK not yet sent would only cause a needless replay
    if (result_good) begin
      nak_owed_next = 1'b0;
    end
    if (result_nak) begin
      nak_owed_next = 1'b1;
    end
  end

  // Register the requests
  always_ff @(posedge clk) begin
    if (reset || dl_reset) begin
      ack_owed <= 1'b0;
      nak_owed <= 1'b0;
      acknak_seq <= 12'hFFF;
      ack_request <= 1'b0;
      nak_request <= 1'b0;
      skp_defer_request <= 1'b0;
    end else begin
      ack_owed <= ack_owed_next;
      nak_owed <= nak_owed_next;
      acknak_seq <= next_rcv_seq - 12'd1;
      ack_request <= ack_owed_next && !nak_owed_next;
      nak_request <= nak_owed_next;
      skp_defer_request <= ack_owed_next || nak_owed_next;
    end
  end

  // Hold NAK_SCHEDULED from a NAK cause until the next good TLP
  always_ff @(posedge clk) begin
    if (reset || dl_reset) begin
      nak_scheduled <= 1'b0;
    end else if (result_good) begin
      nak_scheduled <= 1'b0;
    end else if (result_nak) begin
      nak_scheduled <= 1'b1;
    end
  end

  // Count the age of an owed ACK or NAK
  always_ff @(posedge clk) begin
    if (reset || dl_reset) begin
      latency_count <= '0;
      ack_overdue <= 1'b0;
    end else if (!(ack_owed_next || nak_owed_next) || acknak_taken) begin
      latency_count <= '0;
      ack_overdue <= 1'b0;
    end else begin
      if (latency_count != 16'hFFFF) begin
        latency_count <= latency_count + 16'd1;
      end
      if (latency_count >= ack_latency_limit) begin
        ack_overdue <= 1'b1;
      end
    end
  end

endmodule
