// Link model loopback test

`timescale 1ns / 1ps

module link_model_tb;
  import link_model_pkg::*;

  link_partner near;
  link_partner far;
  bit [31:0] near_words [4];
  bit [31:0] far_words [4];
  bit [255:0] shifter [4];
  // Word index and header count of the transmit side are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  longint index;
  int header_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  int failures;

  // Run both partners against each other for some cycles, the near lanes shifted by a few bits
  task automatic run_cycles(int first, int count, int shift);
    for (int cycle = first; cycle < first + count; cycle++) begin
      bench_log::current_cycle = cycle;
      near.transmit_words(cycle, near_words, index, header_bits);
      far.transmit_words(cycle, far_words, index, header_bits);
      for (int lane = 0; lane < 4; lane++) begin
        shifter[lane] = shifter[lane] | (256'(near_words[lane]) << shift);
        near_words[lane] = shifter[lane][31:0];
        shifter[lane] = shifter[lane] >> 32;
      end
      near.tick(cycle);
      far.tick(cycle);
      while (near.sent_log.size() > 0) far.expected.push_back(near.sent_log.pop_front());
      while (far.sent_log.size() > 0) near.expected.push_back(far.sent_log.pop_front());
      far.receive_words(near_words, cycle);
      near.receive_words(far_words, cycle);
    end
  endtask

  initial begin
    failures = 0;
    near = new("near");
    far = new("far");
    for (int c = 0; c < 3; c++) begin
      near.advertised_header[c] = TILE_HEADER_CREDITS[c];
      near.advertised_data[c] = TILE_DATA_CREDITS[c];
      far.advertised_header[c] = TILE_HEADER_CREDITS[c];
      far.advertised_data[c] = TILE_DATA_CREDITS[c];
    end
    near.link_down_reset();
    far.link_down_reset();
    near.strict = 0;
    far.strict = 0;
    near.gaps_allowed = 1;
    far.gaps_allowed = 1;
    near.naks_allowed = 100;
    far.naks_allowed = 100;
    near.timeouts_allowed = 1;
    far.timeouts_allowed = 1;
    near.ack_check = 0;
    far.ack_check = 0;
    near.tile_checks = 0;
    far.tile_checks = 0;
    for (int lane = 0; lane < 4; lane++) shifter[lane] = '0;
    for (int i = 0; i < 1500; i++) near.new_tlps.push_back(make_tlp(i % 3, 1'(i % 2), (i * 7) % 65, i));
    for (int i = 0; i < 600; i++) far.new_tlps.push_back(make_tlp(0, 1, 64, 100000 + i));

    // Bring-up and clean traffic
    $display("link_model_tb: bring-up and traffic");
    near.set_link_state(LINK_L0, 0);
    far.set_link_state(LINK_L0, 0);
    run_cycles(0, 400, 13);
    if (near.dl_state != 3 || far.dl_state != 3) begin
      $display("link_model_tb: data link not active (%0d, %0d)", near.dl_state, far.dl_state);
      failures++;
    end

    // Recovered errors: bad LCRC, dropped TLP, NAK, lost TLP, withheld ACKs
    $display("link_model_tb: errors recovered by NAK and replay");
    near.inject_bad_lcrc = 1;
    run_cycles(400, 500, 13);
    near.inject_drop = 1;
    run_cycles(900, 600, 13);
    near.nak_next_received = 1;
    run_cycles(1500, 500, 13);
    near.lose_next_received = 1;
    run_cycles(2000, 500, 13);
    far.withhold_acks = 1;
    run_cycles(2500, 2000, 13);
    far.withhold_acks = 0;
    run_cycles(4500, 15500, 13);
    if (bench_log::errors != 0) begin
      $display("link_model_tb: %0d errors in recovered traffic", bench_log::errors);
      failures++;
    end
    if (near.tlps_sent != 1500 || far.tlps_received != 1500 || far.tlps_sent != 600 || near.tlps_received != 600 || far.pending_count() != 0 || near.pending_count() != 0) begin
      $display("link_model_tb: near sent %0d, far received %0d, far sent %0d, near received %0d", near.tlps_sent, far.tlps_received, far.tlps_sent, near.tlps_received);
      failures++;
    end
    if (near.replays_started == 0 || far.duplicates_received == 0) begin
      $display("link_model_tb: no replay seen");
      failures++;
    end

    // The receive model that near keeps of its far end must agree with the far end itself
    if (!near.model_exact || near.model_bad != far.bad_tlps_received || near.model_duplicates != far.duplicates_received || near.model_naks != far.naks_sent || near.model_good != far.tlps_received) begin
      $display("link_model_tb: receive model %0d good, %0d bad, %0d duplicates, %0d NAKs; far end %0d, %0d, %0d, %0d", near.model_good, near.model_bad, near.model_duplicates, near.model_naks, far.tlps_received, far.bad_tlps_received, far.duplicates_received, far.naks_sent);
      failures++;
    end

    // The decoder must flag a corrupted sync header
    $display("link_model_tb: a flipped sync header must be reported");
    bench_log::max_printed = 0;
    near.new_tlps.push_back(make_tlp(0, 1, 64, 99));
    near.inject_header_flip = 1;
    run_cycles(20000, 100, 13);
    if (bench_log::errors == 0) begin
      $display("link_model_tb: flipped sync header not reported");
      failures++;
    end

    if (failures == 0) $display("PASS");
    else begin
      $display("FAIL");
      $error("%0d link model checks failed", failures);
    end
    $finish;
  end
endmodule
