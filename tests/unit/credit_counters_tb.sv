// Credit counters testbench

module credit_counters_tb;

  import link_pkg::*;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        dl_reset = 1'b0;
  logic        dl_active = 1'b0;
  logic        release_valid = 1'b0;
  logic [1:0]  release_class = '0;
  logic [3:0]  release_header = '0;
  logic [7:0]  release_data = '0;
  logic        result_valid = 1'b0;
  logic        result_good = 1'b0;
  logic [1:0]  result_class = '0;
  logic [7:0]  result_data_credits = '0;
  logic [2:0]  fc_request;
  logic [2:0][7:0]  fc_header;
  logic [2:0][11:0] fc_data;
  logic [2:0]  fc_taken = '0;
  logic [2:0][7:0]  received_header;
  logic [2:0][11:0] received_data;
  logic        fc_valid = 1'b0;
  logic [1:0]  fc_kind = '0;
  logic [1:0]  fc_class = '0;
  logic [7:0]  fc_header_in = '0;
  logic [11:0] fc_data_in = '0;
  logic        limit_valid;
  logic [1:0]  limit_class;
  logic [7:0]  limit_header;
  logic [11:0] limit_data;
  logic        limit_infinite_header;
  logic        limit_infinite_data;

  int errors = 0;

  credit_counters dut (
    .clk(clk),
    .reset(reset),
    .dl_reset(dl_reset),
    .dl_active(dl_active),
    .scan_enable(1'b0),
    .credit_release_valid(release_valid),
    .credit_release_class(release_class),
    .credit_release_header(release_header),
    .credit_release_data(release_data),
    .rx_tlp_result_valid(result_valid),
    .rx_tlp_result_good(result_good),
    .rx_tlp_result_class(result_class),
    .rx_tlp_result_header(1'b1),
    .rx_tlp_result_data_credits(result_data_credits),
    .fc_request(fc_request),
    .fc_header(fc_header),
    .fc_data(fc_data),
    .fc_taken(fc_taken),
    .credits_received_header(received_header),
    .credits_received_data(received_data),
    .dllp_fc_valid(fc_valid),
    .dllp_fc_kind(fc_kind),
    .dllp_fc_class(fc_class),
    .dllp_fc_header(fc_header_in),
    .dllp_fc_data(fc_data_in),
    .credit_tx_limit_valid(limit_valid),
    .credit_tx_limit_class(limit_class),
    .credit_tx_limit_header(limit_header),
    .credit_tx_limit_data(limit_data),
    .credit_tx_limit_infinite_header(limit_infinite_header),
    .credit_tx_limit_infinite_data(limit_infinite_data)
  );

  always #5 clk = !clk;

  task automatic check(input string label, input logic condition);
    if (!condition) begin
      $display("ERROR: %s", label);
      errors++;
    end else begin
      $display("  %s: ok", label);
    end
  endtask

  // Release credits for one cycle, then wait for the input register
  task automatic release_credits(input logic [1:0] class_index, input logic [3:0] header, input logic [7:0] data);
    release_valid = 1'b1;
    release_class = class_index;
    release_header = header;
    release_data = data;
    @(negedge clk);
    release_valid = 1'b0;
    @(negedge clk);
  endtask

  // Receive one FC DLLP and check the reported limit
  task automatic receive_fc(input logic [1:0] kind, input logic [1:0] class_index, input logic [7:0] header, input logic [11:0] data, input logic infinite_header, input logic infinite_data);
    fc_valid = 1'b1;
    fc_kind = kind;
    fc_class = class_index;
    fc_header_in = header;
    fc_data_in = data;
    @(negedge clk);
    fc_valid = 1'b0;
    check($sformatf("limit kind %0d class %0d hdr %0d data %0d", kind, class_index, header, data),
          limit_valid && limit_class == class_index && limit_header == header && limit_data == data
          && limit_infinite_header == infinite_header && limit_infinite_data == infinite_data);
    @(negedge clk);
    check("limit valid for one cycle", !limit_valid);
  endtask

  // Take every UpdateFC at once and record the gaps between them
  logic take_all = 1'b0;
  int   last_take [3];
  int   longest_gap [3];
  int   takes [3];
  int   cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int class_index = 0; class_index < 3; class_index++) begin
      if (take_all && fc_taken[class_index]) begin
        if (last_take[class_index] >= 0 && cycle - last_take[class_index] > longest_gap[class_index]) begin
          longest_gap[class_index] = cycle - last_take[class_index];
        end
        last_take[class_index] = cycle;
        takes[class_index]++;
      end
    end
  end

  always @(negedge clk) begin
    if (take_all) fc_taken = fc_request;
  end

  initial begin
    $display("credit_counters_tb: reset values");
    repeat (3) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    check("initial credits advertised", fc_header[0] == 8'd32 && fc_data[0] == 12'd256 && fc_header[1] == 8'd16
          && fc_data[1] == 12'd16 && fc_header[2] == 8'd32 && fc_data[2] == 12'd256);
    check("no UpdateFC outside DL_Active", fc_request == 3'b000);

    $display("credit_counters_tb: releases outside DL_Active");
    release_credits(2'd0, 4'd3, 8'd9);
    @(negedge clk);
    check("release ignored", fc_header[0] == 8'd32 && fc_data[0] == 12'd256 && fc_request == 3'b000);

    $display("credit_counters_tb: releases in DL_Active");
    dl_active = 1'b1;
    release_credits(2'd1, 4'd2, 8'd5);
    check("NP allocated advanced", fc_header[1] == 8'd18 && fc_data[1] == 12'd21);
    check("UpdateFC requested for NP only", fc_request == 3'b010);
    fc_taken = 3'b010;
    @(negedge clk);
    fc_taken = 3'b000;
    check("request cleared when taken", fc_request == 3'b000);
    fork
      release_credits(2'd2, 4'd1, 8'd1);
      begin
        @(negedge clk);
        fc_taken = 3'b100;
        @(negedge clk);
        fc_taken = 3'b000;
      end
    join
    check("release in the take cycle keeps the request", fc_request == 3'b100 && fc_header[2] == 8'd33);
    fc_taken = 3'b100;
    @(negedge clk);
    fc_taken = 3'b000;
    for (int count = 0; count < 20; count++) begin
      release_credits(2'd0, 4'd15, 8'd255);
    end
    check("modulo counters", fc_header[0] == 8'(32 + 20 * 15) && fc_data[0] == 12'(256 + 20 * 255));

    $display("credit_counters_tb: periodic UpdateFC");
    for (int class_index = 0; class_index < 3; class_index++) begin
      last_take[class_index] = -1;
      longest_gap[class_index] = 0;
      takes[class_index] = 0;
    end
    take_all = 1'b1;
    repeat (3000) @(negedge clk);
    take_all = 1'b0;
    fc_taken = 3'b000;
    for (int class_index = 0; class_index < 3; class_index++) begin
      check($sformatf("class %0d UpdateFC gap %0d within %0d", class_index, longest_gap[class_index], UPDATEFC_PERIOD),
            longest_gap[class_index] > UPDATEFC_PERIOD / 2 && longest_gap[class_index] <= UPDATEFC_PERIOD);
      check($sformatf("class %0d sent %0d UpdateFC in 3000 cycles", class_index, takes[class_index]),
            takes[class_index] >= 3000 / UPDATEFC_PERIOD && takes[class_index] <= 3000 / (UPDATEFC_PERIOD / 2));
    end

    $display("credit_counters_tb: consumed credits");
    result_valid = 1'b1;
    result_good = 1'b1;
    result_class = 2'd2;
    result_data_credits = 8'd4;
    @(negedge clk);
    result_good = 1'b0;
    @(negedge clk);
    result_valid = 1'b0;
    check("good TLP counted, bad one not", received_header[2] == 8'd1 && received_data[2] == 12'd4 && received_header[0] == 8'd0);

    $display("credit_counters_tb: transmit limits");
    receive_fc(2'd1, 2'd0, 8'd0, 12'd100, 1'b1, 1'b0);
    receive_fc(2'd2, 2'd2, 8'd20, 12'd0, 1'b0, 1'b1);
    receive_fc(2'd3, 2'd0, 8'd0, 12'd140, 1'b1, 1'b0);
    receive_fc(2'd3, 2'd2, 8'd24, 12'd0, 1'b0, 1'b1);
    receive_fc(2'd3, 2'd1, 8'd9, 12'd10, 1'b0, 1'b0);

    $display("credit_counters_tb: link down");
    dl_active = 1'b0;
    dl_reset = 1'b1;
    @(negedge clk);
    dl_reset = 1'b0;
    check("credits back to initial", fc_header[0] == 8'd32 && fc_data[0] == 12'd256 && fc_header[2] == 8'd32);
    receive_fc(2'd3, 2'd0, 8'd0, 12'd140, 1'b0, 1'b0);

    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
