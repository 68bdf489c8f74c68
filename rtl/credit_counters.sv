// Flow control credit counters

module credit_counters
  import link_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              dl_reset,
  input  logic              dl_active,
  input  logic              scan_enable,

  // Releases from the switch core
  input  logic              credit_release_valid,
  input  logic [1:0]        credit_release_class,
  input  logic [3:0]        credit_release_header,
  input  logic [7:0]        credit_release_data,

  // Received TLPs
  input  logic              rx_tlp_result_valid,
  input  logic              rx_tlp_result_good,
  input  logic [1:0]        rx_tlp_result_class,
  input  logic              rx_tlp_result_header,
  input  logic [7:0]        rx_tlp_result_data_credits,

  // UpdateFC requests
  output logic [2:0]        fc_request,
  output logic [2:0][7:0]   fc_header,
  output logic [2:0][11:0]  fc_data,
  input  logic [2:0]        fc_taken,

  // Consumed credits per class
  output logic [2:0][7:0]   credits_received_header,
  output logic [2:0][11:0]  credits_received_data,

  // Flow control DLLPs from the link partner
  input  logic              dllp_fc_valid,
  input  logic [1:0]        dllp_fc_kind,
  input  logic [1:0]        dllp_fc_class,
  input  logic [7:0]        dllp_fc_header,
  input  logic [11:0]       dllp_fc_data,

  // Transmit credit limits to the switch core
  output logic              credit_tx_limit_valid,
  output logic [1:0]        credit_tx_limit_class,
  output logic [7:0]        credit_tx_limit_header,
  output logic [11:0]       credit_tx_limit_data,
  output logic              credit_tx_limit_infinite_header,
  output logic              credit_tx_limit_infinite_data
);

  // The request comes early enough that an UpdateFC queued behind a full
  // TLP, an ACK and a SKP ordered set still reaches the far end's receiver
  // within UPDATEFC_PERIOD.
  localparam int UPDATEFC_MARGIN = 128;
  localparam int UPDATEFC_REQUEST_COUNT = UPDATEFC_PERIOD - UPDATEFC_MARGIN;
  localparam int TIMER_WIDTH = $clog2(UPDATEFC_PERIOD);

  localparam logic [1:0] FC_KIND_INIT1 = 2'd1;
  localparam logic [1:0] FC_KIND_INIT2 = 2'd2;

  logic                   release_valid;
  logic [1:0]             release_class;
  logic [3:0]             release_header;
  logic [7:0]             release_data;
  logic [TIMER_WIDTH-1:0] update_timer [3];
  logic [2:0]             release_hit;
  logic [2:0]             consume_hit;
  logic [2:0]             timer_due;

  // Register the releases at the tile edge before any logic
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= credit_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_class <= credit_release_class;
    release_header <= credit_release_header;
    release_data <= credit_release_data;
  end

  // Decode releases and consumption per class
  always_comb begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      release_hit[class_index] = release_valid && dl_active && (release_class == 2'(class_index));
      consume_hit[class_index] = rx_tlp_result_valid && rx_tlp_result_good && (rx_tlp_result_class == 2'(class_index));
      timer_due[class_index] = dl_active && (update_timer[class_index] == TIMER_WIDTH'(UPDATEFC_REQUEST_COUNT));
    end
  end

  // Add releases to the allocated credits
  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      if (reset || dl_reset) begin
        fc_header[class_index] <= INIT_HEADER_CREDITS[class_index];
        fc_data[class_index] <= INIT_DATA_CREDITS[class_index];
      end else if (release_hit[class_index]) begin
        fc_header[class_index] <= fc_header[class_index] + 8'(release_header);
        fc_data[class_index] <= fc_data[class_index] + 12'(release_data);
      end
    end
  end

  // Count credits consumed by good TLPs
  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      if (reset || dl_reset) begin
        credits_received_header[class_index] <= '0;
        credits_received_data[class_index] <= '0;
      end else if (consume_hit[class_index]) begin
        credits_received_header[class_index] <= credits_received_header[class_index] + 8'(rx_tlp_result_header);
        credits_received_data[class_index] <= credits_received_data[class_index] + 12'(rx_tlp_result_data_credits);
      end
    end
  end

  // Request UpdateFCs on releases and on the period timers
  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      if (reset || dl_reset || !dl_active) begin
        fc_request[class_index] <= 1'b0;
        update_timer[class_index] <= '0;
      end else begin
        if (release_hit[class_index] || (timer_due[class_index] && !fc_taken[class_index])) begin
          fc_request[class_index] <= 1'b1;
        end else if (fc_taken[class_index]) begin
          fc_request[class_index] <= 1'b0;
        end
        if (fc_taken[class_index]) begin
          update_timer[class_index] <= '0;
        end else if (!timer_due[class_index]) begin
          update_timer[class_index] <= update_timer[class_index] + 1'b1;
        end
      end
    end
  end

  // Report transmit credit limits
  logic       limit_clock;
  logic       limit_enable;
  logic [3:0] infinite_header;
  logic [3:0] infinite_data;
  logic       initfc_kind;
  logic       infinite_header_next;
  logic       infinite_data_next;

  assign limit_enable = dllp_fc_valid || reset || dl_reset;
  assign initfc_kind = (dllp_fc_kind == FC_KIND_INIT1) || (dllp_fc_kind == FC_KIND_INIT2);
  assign infinite_header_next = initfc_kind ? (dllp_fc_header == 8'd0) : infinite_header[dllp_fc_class];
  assign infinite_data_next = initfc_kind ? (dllp_fc_data == 12'd0) : infinite_data[dllp_fc_class];

  clock_gate u_limit_clock_gate (
    .clk(clk),
    .enable(limit_enable),
    .scan_enable(scan_enable),
    .gated_clk(limit_clock)
  );

  always_ff @(posedge clk) begin
    if (reset || dl_reset) begin
      credit_tx_limit_valid <= 1'b0;
    end else begin
      credit_tx_limit_valid <= dllp_fc_valid;
    end
  end

  // Capture each FC DLLP, keeping the infinite flags that InitFC set
  always_ff @(posedge limit_clock) begin
    if (reset || dl_reset) begin
      credit_tx_limit_class <= '0;
      credit_tx_limit_header <= '0;
      credit_tx_limit_data <= '0;
      credit_tx_limit_infinite_header <= 1'b0;
      credit_tx_limit_infinite_data <= 1'b0;
      infinite_header <= '0;
      infinite_data <= '0;
    end else begin
      credit_tx_limit_class <= dllp_fc_class;
      credit_tx_limit_header <= dllp_fc_header;
      credit_tx_limit_data <= dllp_fc_data;
      credit_tx_limit_infinite_header <= infinite_header_next;
      credit_tx_limit_infinite_data <= infinite_data_next;
      if (initfc_kind) begin
        infinite_header[dllp_fc_class] <= infinite_header_next;
        infinite_data[dllp_fc_class] <= infinite_data_next;
      end
    end
  end

endmodule
