// DLLP transmitter InitFC testbench

module dllp_transmitter_tb;
  import link_pkg::*;

  localparam int SWEEP_CYCLES = 2 * INITFC_PERIOD + 8;
  localparam int WATCH_CYCLES = 2 * INITFC_PERIOD + 24;
  localparam int READY_MODES = 4;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        initfc_request = 1'b0;
  logic        initfc_phase = 1'b0;
  logic        dllp_valid;
  logic [63:0] dllp_data;
  logic        dllp_ready = 1'b0;

  int errors = 0;
  int cycle = 0;

  /* verilator lint_off PINCONNECTEMPTY */
  dllp_transmitter u_transmitter (
    .clk(clk),
    .reset(reset),
    .ack_request(1'b0),
    .nak_request(1'b0),
    .acknak_seq(12'd0),
    .acknak_taken(),
    .fc_request(3'b000),
    .fc_header('0),
    .fc_data('0),
    .fc_taken(),
    .initfc_request(initfc_request),
    .initfc_phase(initfc_phase),
    .dllp_valid(dllp_valid),
    .dllp_data(dllp_data),
    .dllp_is_acknak(),
    .dllp_urgent(),
    .dllp_ready(dllp_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always #5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Framer model
  int ready_mode = 0;
  int change_cycle = -1;

  // Set ready for the next cycle; mode 1 holds a DLLP in the cycle of the change, mode 2 also in
  // the cycle before
  always @(posedge clk) begin
    case (ready_mode)
      0: dllp_ready <= 1'b1;
      1: dllp_ready <= (cycle + 1 != change_cycle);
      2: dllp_ready <= (cycle + 1 != change_cycle - 1) && (cycle + 1 != change_cycle);
      default: dllp_ready <= ($urandom_range(99) < 60);
    endcase
  end

  // Taken DLLPs of one trial
  int          taken_kind [$];
  int          taken_class [$];
  int          taken_cycle [$];
  bit          ready_at [int];

  always @(posedge clk) begin
    ready_at[cycle] = dllp_ready;
    if (!reset && dllp_valid && dllp_ready) begin
      logic [31:0] bytes;
      logic [7:0]  dllp_type;
      logic [7:0]  header;
      logic [11:0] data;
      int          class_index;
      bytes = dllp_data[47:16];
      dllp_type = bytes[7:0];
      header = {bytes[13:8], bytes[23:22]};
      data = {bytes[19:16], bytes[31:24]};
      class_index = int'(dllp_type[5:4]);
      if (dllp_data[15:0] != TOKEN_SDP || dllp_data[63:48] != link_crc_pkg::dllp_crc16(bytes)) begin
        $display("ERROR at cycle %0d: DLLP %016h with a bad SDP or CRC", cycle, dllp_data);
        errors++;
      end else if ((dllp_type[7:6] != 2'b01 && dllp_type[7:6] != 2'b11) || dllp_type[3:0] != 4'h0 || class_index > 2) begin
        $display("ERROR at cycle %0d: DLLP type %02h where only InitFC can go", cycle, dllp_type);
        errors++;
      end else begin
        if (header != INIT_HEADER_CREDITS[class_index] || data != INIT_DATA_CREDITS[class_index]) begin
          $display("ERROR at cycle %0d: InitFC class %0d with credits %0d/%0d", cycle, class_index, header, data);
          errors++;
        end
        taken_kind.push_back(dllp_type[7] ? 2 : 1);
        taken_class.push_back(class_index);
        taken_cycle.push_back(cycle);
      end
    end
  end

  function automatic string class_list(input int kind);
    string text;
    text = "";
    foreach (taken_kind[index]) begin
      if (taken_kind[index] == kind) text = {text, taken_class[index] == 0 ? " P" : taken_class[index] == 1 ? " NP" : " Cpl"};
    end
    return text;
  endfunction

  // Check one trial: InitFC1 up to the change, then InitFC2 sets of P, NP and Cpl, P from the
  // first ready cycle two cycles after the change, the classes at least 2 cycles apart and
  // each P at least one period after the last
  int odd_trials = 0;
  int late_trials = 0;

  task automatic check_trial(input string label);
    int next_class;
    int last_cycle;
    int last_p;
    int first_taken;
    int expected_first;
    int sets;
    bit fault;
    next_class = 0;
    last_cycle = -1;
    last_p = -1;
    sets = 0;
    fault = 0;
    first_taken = -1;
    foreach (taken_kind[index]) begin
      if (taken_kind[index] == 1) begin
        if (taken_cycle[index] > change_cycle) begin
          $display("ERROR: %s: InitFC1 taken in cycle %0d, after FC_INIT2 began in %0d", label, taken_cycle[index], change_cycle);
          fault = 1;
        end
        continue;
      end
      if (taken_class[index] != next_class) begin
        $display("ERROR: %s: InitFC2 class %0d in cycle %0d where class %0d comes next", label, taken_class[index], taken_cycle[index], next_class);
        fault = 1;
        odd_trials++;
        break;
      end
      if (last_cycle >= 0 && taken_cycle[index] - last_cycle < 2) begin
        $display("ERROR: %s: InitFC2 class %0d %0d cycle after the last", label, taken_class[index], taken_cycle[index] - last_cycle);
        fault = 1;
      end
      if (taken_class[index] == 0) begin
        if (last_p >= 0 && taken_cycle[index] - last_p < INITFC_PERIOD) begin
          $display("ERROR: %s: InitFC2 P %0d cycles after the last", label, taken_cycle[index] - last_p);
          fault = 1;
        end
        last_p = taken_cycle[index];
        sets++;
      end
      last_cycle = taken_cycle[index];
      next_class = (next_class + 1) % 3;
    end
    foreach (taken_cycle[index]) begin
      if (taken_kind[index] == 2) begin
        first_taken = taken_cycle[index];
        break;
      end
    end
    if (!fault && sets < 2) begin
      $display("ERROR: %s: %0d InitFC2 sets in %0d cycles", label, sets, WATCH_CYCLES);
      fault = 1;
    end
    expected_first = change_cycle + 2;
    while (ready_at.exists(expected_first) && !ready_at[expected_first]) expected_first++;
    if (!fault && first_taken != expected_first) begin
      $display("ERROR: %s: first InitFC2 in cycle %0d, expected %0d", label, first_taken, expected_first);
      late_trials++;
      fault = 1;
    end
    if (fault) begin
      $display("  %s: InitFC1%s | InitFC2%s", label, class_list(1), class_list(2));
      errors++;
    end
  endtask

  // One DL_Init: InitFC1 sets from cycle start, FC_INIT2 offset cycles later
  task automatic trial(input int mode, input int offset);
    int start;
    string label;
    @(negedge clk);
    reset = 1'b1;
    initfc_request = 1'b0;
    initfc_phase = 1'b0;
    change_cycle = -1;
    ready_mode = mode;
    repeat (2) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    taken_kind.delete();
    taken_class.delete();
    taken_cycle.delete();
    ready_at.delete();
    initfc_request = 1'b1;
    start = cycle;
    change_cycle = start + offset;
    while (cycle < change_cycle) @(negedge clk);
    initfc_phase = 1'b1;
    repeat (WATCH_CYCLES) @(negedge clk);
    label = $sformatf("ready mode %0d, FC_INIT2 %0d cycles after DL_Init", mode, offset);
    check_trial(label);
  endtask

  initial begin
    int trials;
    repeat (3) @(negedge clk);
    trials = 0;
    for (int mode = 0; mode < READY_MODES; mode++) begin
      $display("dllp_transmitter_tb: ready mode %0d, FC_INIT2 from 1 to %0d cycles after DL_Init", mode, SWEEP_CYCLES);
      for (int offset = 1; offset <= SWEEP_CYCLES; offset++) begin
        trial(mode, offset);
        trials++;
      end
    end
    $display("dllp_transmitter_tb: %0d trials, %0d with an InitFC2 set out of order, %0d with the first InitFC2 mistimed", trials, odd_trials, late_trials);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
