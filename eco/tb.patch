diff -ruN a/tb/link_model_pkg.sv b/tb/link_model_pkg.sv
--- a/tb/link_model_pkg.sv
+++ b/tb/link_model_pkg.sv
@@ -758,6 +758,8 @@
     int fc_report_max;
     int fc_latency_min;
     int fc_latency_max;
+    int fc_window_count;
+    int fc_window_sum;
     int ack_delay_max;
     int ack_delay_cycle;
 
@@ -919,6 +921,8 @@
       fc_report_max = 1000;
       fc_latency_min = 1000;
       fc_latency_max = -1000;
+      fc_window_count = 0;
+      fc_window_sum = 0;
       ack_delay_max = 0;
       ack_delay_cycle = 0;
       bad_ack_for_lost = 0;
@@ -1601,10 +1605,21 @@
       if (latency < fc_report_min || latency > fc_report_max) bench_log::fail($sformatf("%s: credit_tx_limit reports %s %0d cycles after it left the elastic buffers, not %0d to %0d", name, fc_describe(fc_sent[found]), latency, fc_report_min, fc_report_max));
       if (latency < fc_latency_min) fc_latency_min = latency;
       if (latency > fc_latency_max) fc_latency_max = latency;
+      fc_window_count++;
+      fc_window_sum += latency;
       if (header_infinite != fc_sent[found].infinite_header || data_infinite != fc_sent[found].infinite_data) bench_log::fail($sformatf("%s: credit_tx_limit infinite flags %b%b for %s, expected %b%b", name, header_infinite, data_infinite, fc_describe(fc_sent[found]), fc_sent[found].infinite_header, fc_sent[found].infinite_data));
       for (int i = 0; i <= found; i++) void'(fc_sent.pop_front());
     endfunction
 
+    // Mean report latency since the last call, for front-end latency trends
+    function real fc_window_mean();
+      real mean;
+      mean = fc_window_count == 0 ? -1000.0 : real'(fc_window_sum) / real'(fc_window_count);
+      fc_window_count = 0;
+      fc_window_sum = 0;
+      return mean;
+    endfunction
+
     // Replay timer and periodic checks, once a core cycle
     function void tick(int cycle);
       if (replay_tlps.size() > 0 && cycle - last_progress_cycle > replay_timeout && dl_state == 3) begin
diff -ruN a/tb/link_subsystem_tb.sv b/tb/link_subsystem_tb.sv
--- a/tb/link_subsystem_tb.sv
+++ b/tb/link_subsystem_tb.sv
@@ -487,6 +487,8 @@
   real core_period = 1.0;
   real ring_period = 4.0;
   real lane_period [PORTS];
+  real lane_scale [PORTS][4];
+  int lane_bit_delay [PORTS][4];
   real lane_phase [PORTS][4];
   bit lane_run [PORTS];
   bit checks_on = 0;
@@ -668,7 +670,7 @@
     int latency;
     int slack;
     best = -1000;
-    slack = test_name == "clocking" ? 12 : 0;
+    slack = test_name == "clocking" || test_name == "watermarks" || test_name == "buffer_errors" ? 12 : 0;
     foreach (partners[p].dl_cause_cycles[i]) begin
       latency = cycle - partners[p].dl_cause_cycles[i] - FRONT_END_LATENCY;
       if (latency >= DL_UP_MIN - slack && latency <= DL_UP_MAX + slack) best = latency;
@@ -861,7 +863,7 @@
           wait (lane_run[p]);
           next_edge = $realtime + lane_phase[p][l];
           while (lane_run[p]) begin
-            next_edge = next_edge + lane_period[p] / 2.0;
+            next_edge = next_edge + lane_period[p] * lane_scale[p][l] / 2.0;
             #(next_edge - $realtime);
             lane_clk[p][l] = ~lane_clk[p][l];
           end
@@ -869,12 +871,17 @@
         end
       end
 
+      // A lane delayed by a few bits meets its gearbox pause on another stream word
+      bit [31:0] previous_word;
       always @(posedge lane_clk[p][l]) begin
         bit [31:0] word;
         longint index;
+        int delay;
         if (partners[p] != null) begin
           partners[p].lane_word(l, cycle_now(), word, index);
-          lane_rx_data[p][l] <= word;
+          delay = lane_bit_delay[p][l];
+          lane_rx_data[p][l] <= delay == 0 ? word : (word << delay) | (previous_word >> (32 - delay));
+          previous_word = word;
           if (index >= 0) partners[p].word_entered(l, index, cycle_at($realtime + lane_period[p]));
         end
       end
@@ -1251,6 +1258,13 @@
     end
   endtask
 
+  // Runs that force no buffer error leave EB_ERROR_STATUS at 0
+  task automatic check_no_buffer_error(int p);
+    bit [15:0] value;
+    ring_read(p, 6'h14, value);
+    if (value != 0) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h, but no buffer error was forced", p, value));
+  endtask
+
   // Clear a counter through the ring; the model counts restart from here
   task automatic clear_counter(int p, int address);
     bit [15:0] value;
@@ -1937,6 +1951,12 @@
     ring_write(1, 6'h08, 16'd256);
   endtask
 
+  task automatic expect_watermark(int p, int lane, bit [15:0] expected, string when);
+    bit [15:0] value;
+    ring_read(p, 6'h10 + 6'(lane), value);
+    if (value != expected) bench_log::fail($sformatf("resets: EB_WATERMARK %0d of port %0d reads %04h %s, expected %04h", lane, p, value, when, expected));
+  endtask
+
   task automatic run_resets();
     for (int p = 0; p < PORTS; p++) begin
       traffic_kind[p] = 2;
@@ -1951,16 +1971,31 @@
     for (int p = 0; p < PORTS; p++) traffic_on[p] = 1;
     wait_cycles(300);
 
+    // Watermarks on two lanes of every port, which a receive reset keeps and a core reset
+    // returns to their reset values
+    for (int p = 0; p < PORTS; p++) begin
+      ring_write(p, 6'h10 + 6'(p % 4), watermark_value(5 + p % 6, 12 + p % 3));
+      ring_write(p, 6'h10 + 6'((p + 2) % 4), watermark_value(10 - p % 6, 14 - p % 3));
+    end
+
     // Each receive reset alone, in parallel ports at different phases
     $display("resets: receive resets");
     scenario_go = 1;
     wait_all_ports();
     scenario_go = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      expect_watermark(p, p % 4, watermark_value(5 + p % 6, 12 + p % 3), "after receive resets");
+      expect_watermark(p, (p + 2) % 4, watermark_value(10 - p % 6, 14 - p % 3), "after receive resets");
+    end
 
     // Core reset alone
     $display("resets: core reset");
     core_reset_pulse(24.0);
     for (int p = 0; p < PORTS; p++) wait_port_up(p, 3000);
+    for (int p = 0; p < PORTS; p++) begin
+      expect_watermark(p, p % 4, watermark_value(6, 14), "after a core reset");
+      expect_watermark(p, (p + 2) % 4, watermark_value(6, 14), "after a core reset");
+    end
     wait_cycles(400);
 
     // Ring reset alone during an access
@@ -2042,16 +2077,534 @@
       ring_read(p, 6'(address), value);
       if (value != 0) bench_log::fail($sformatf("ring: counter %02h of port %0d reads %0d on a clean link", address, p, value));
     end
-    for (int address = 16; address <= 20; address++) begin
-      ring_write(p, 6'(address), 16'hFFFF);
-      ring_read(p, 6'(address), value);
-      if (value != 0) bench_log::fail($sformatf("ring: reserved register %02h of port %0d reads %04h", address, p, value));
-    end
+    buffer_register_checks(p);
     unknown = '{6'h09, 6'h0F, 6'h15, 6'h3F};
     foreach (unknown[i]) begin
       ring_access(1'(i % 2), p, unknown[i], 16'h1234, error, value, completed);
       if (completed && !error) bench_log::fail($sformatf("ring: unknown address %02h of port %0d answered without error", unknown[i], p));
+      if (completed && i % 2 == 1 && value != 16'h1234) bench_log::fail($sformatf("ring: write to unknown address %02h of port %0d answered with data %04h, not the data written", unknown[i], p, value));
+    end
+  endtask
+
+  // Elastic-buffer registers: reset values, a legal pair on every lane with the unused bits
+  // set, out-of-range writes, and a status write with every bit set
+  function automatic bit [15:0] watermark_value(int add, int drop);
+    return {3'd0, 5'(drop), 3'd0, 5'(add)};
+  endfunction
+
+  task automatic buffer_register_checks(int p);
+    bit [15:0] value;
+    bit [15:0] expected [4];
+    bit [15:0] refused;
+    bit error;
+    bit completed;
+    int lane;
+    for (int l = 0; l < 4; l++) begin
+      ring_read(p, 6'h10 + 6'(l), value);
+      if (value != watermark_value(6, 14)) bench_log::fail($sformatf("ring: EB_WATERMARK %0d of port %0d reads %04h, not its reset value %04h", l, p, value, watermark_value(6, 14)));
+    end
+    ring_read(p, 6'h14, value);
+    if (value != 0) bench_log::fail($sformatf("ring: EB_ERROR_STATUS of port %0d reads %04h on a clean link", p, value));
+
+    // Legal pairs, different for each lane and port, reach both ends of both ranges
+    for (int l = 0; l < 4; l++) begin
+      expected[l] = watermark_value(5 + (p + l) % 6, 12 + (p + 2 * l) % 3);
+      ring_write(p, 6'h10 + 6'(l), expected[l] | 16'hE0E0);
+    end
+    for (int l = 0; l < 4; l++) begin
+      ring_read(p, 6'h10 + 6'(l), value);
+      if (value != expected[l]) bench_log::fail($sformatf("ring: EB_WATERMARK %0d of port %0d reads %04h after writing %04h", l, p, value, expected[l] | 16'hE0E0));
+    end
+
+    // Out of range: the add field on ports 0 to 3, the drop field on ports 4 to 7, and a drop
+    // watermark of 15 or 16 on every port. A refused write answers with the value kept.
+    lane = p % 4;
+    case (p)
+      0: refused = watermark_value(4, 14);
+      1: refused = watermark_value(11, 14);
+      2: refused = watermark_value(0, 12);
+      3: refused = watermark_value(31, 13);
+      4: refused = watermark_value(6, 11);
+      5: refused = watermark_value(6, 17);
+      6: refused = watermark_value(10, 0);
+      default: refused = watermark_value(5, 31);
+    endcase
+    for (int attempt = 0; attempt < 3; attempt++) begin
+      if (attempt > 0) refused = watermark_value(6, 14 + attempt);
+      ring_access(1, p, 6'h10 + 6'(lane), refused, error, value, completed);
+      if (completed && !error) bench_log::fail($sformatf("ring: out-of-range write %04h to EB_WATERMARK %0d of port %0d answered without error", refused, lane, p));
+      if (completed && value != expected[lane]) bench_log::fail($sformatf("ring: refused write %04h to EB_WATERMARK %0d of port %0d answered with data %04h, not the kept %04h", refused, lane, p, value, expected[lane]));
+      ring_read(p, 6'h10 + 6'(lane), value);
+      if (value != expected[lane]) bench_log::fail($sformatf("ring: EB_WATERMARK %0d of port %0d reads %04h after the refused write %04h, expected %04h", lane, p, value, refused, expected[lane]));
+    end
+
+    // Clearing bits that are all 0 changes nothing, and the unused bits stay 0
+    ring_write(p, 6'h14, 16'hFFFF);
+    ring_read(p, 6'h14, value);
+    if (value != 0) bench_log::fail($sformatf("ring: EB_ERROR_STATUS of port %0d reads %04h after a clearing write", p, value));
+  endtask
+
+  // Watermarks, run on every port at once. The flow-control report latency follows the fill of
+  // the latest lane, one cycle for each word. The lanes start in step, so that each lane's own
+  // pair decides in turn; the far end then delays lane p % 4 by three words, so that the others
+  // lead it. A gearbox pause can take a word off a lead for a while, and a lead of three keeps
+  // a leading lane's drop watermark of 14 below the late lane's 12 plus its lead even then.
+  localparam int WATERMARK_LEAD = 3;
+
+  task automatic latency_window(int p, int cycles, output real mean);
+    void'(partners[p].fc_window_mean());
+    wait_cycles(cycles);
+    mean = partners[p].fc_window_mean();
+    if (mean < -999.0) bench_log::fail($sformatf("port %0d: no flow-control report in %0d cycles", p, cycles));
+  endtask
+
+  task automatic watermark_write(int p, int lane, int add, int drop);
+    bit [15:0] value;
+    ring_write(p, 6'h10 + 6'(lane), watermark_value(add, drop));
+    ring_read(p, 6'h10 + 6'(lane), value);
+    if (value != watermark_value(add, drop)) bench_log::fail($sformatf("port %0d: EB_WATERMARK %0d reads %04h after writing %04h", p, lane, value, watermark_value(add, drop)));
+  endtask
+
+  task automatic watermark_check(int p, string what, real measured, real low, real high);
+    note($sformatf("port %0d: %s %0.2f cycles (allowed %0.1f to %0.1f)", p, what, measured, low, high));
+    if (measured < low || measured > high) bench_log::fail($sformatf("port %0d: %s %0.2f cycles, outside %0.1f to %0.1f", p, what, measured, low, high));
+  endtask
+
+  // The link leaves L0 for a while and comes back, and the lanes start again at their first fill
+  task automatic link_restart(int p);
+    set_link(p, LINK_RECOVERY);
+    wait_cycles(40);
+    set_link(p, LINK_L0);
+    wait_port_up(p, 3000);
+  endtask
+
+  // Each lane in turn carries the higher watermark while the others keep the lower, so that the
+  // fill follows that lane's copy alone. A fill moves fast only toward the watermark that the
+  // drift pushes it against, so every setting starts from a link restart, below a drop and
+  // above an add watermark.
+  localparam int WATERMARK_SETTLE = 700;
+  localparam int WATERMARK_WINDOW = 600;
+
+  task automatic watermark_lanes(int p, bit drop_side, output real base, output real raised [4]);
+    int low;
+    int high;
+    low = drop_side ? 12 : 8;
+    high = drop_side ? 14 : 10;
+    for (int l = 0; l < 4; l++) ring_write(p, 6'h10 + 6'(l), drop_side ? watermark_value(6, low) : watermark_value(low, 12));
+    link_restart(p);
+    wait_cycles(WATERMARK_SETTLE);
+    latency_window(p, WATERMARK_WINDOW, base);
+    for (int l = 0; l < 4; l++) begin
+      ring_write(p, 6'h10 + 6'(l), drop_side ? watermark_value(6, high) : watermark_value(high, 12));
+      if (l > 0) ring_write(p, 6'h10 + 6'(l - 1), drop_side ? watermark_value(6, low) : watermark_value(low, 12));
+      link_restart(p);
+      wait_cycles(WATERMARK_SETTLE);
+      latency_window(p, WATERMARK_WINDOW, raised[l]);
+      watermark_check(p, $sformatf("latency rise with lane %0d's %s watermark at %0d, the others at %0d", l, drop_side ? string'("drop") : string'("add"), high, low), raised[l] - base, 1.0, 3.0);
+    end
+  endtask
+
+  // The link leaves L0 while the latest lane runs at an add watermark of 5 on slow lanes, so
+  // that the stream ends with the fill near its lowest, and the far end stops at a chosen word
+  // of its 65-word gearbox frame. The underflow that ends the stream is no buffer error.
+  localparam int STREAM_STOPS = 3;
+
+  task automatic stream_stops(int p);
+    bit [15:0] value;
+    int frame_word;
+    for (int l = 0; l < 4; l++) ring_write(p, 6'h10 + 6'(l), watermark_value(5, 12));
+    for (int stop = 0; stop < STREAM_STOPS; stop++) begin
+      wait_cycles(stop == 0 ? 1900 : 1300);
+      frame_word = 14 + 8 * stop;
+      while (partners[p].encoder.words_popped % 65 != longint'(frame_word)) @(posedge lane_clk[p][0]);
+      note($sformatf("port %0d: link leaves L0 at frame word %0d with the add watermark at 5", p, frame_word));
+      set_link(p, LINK_RECOVERY);
+      wait_cycles(60);
+      ring_read(p, 6'h14, value);
+      if (value != 0) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h after the stream stopped", p, value));
+      set_link(p, LINK_L0);
+      wait_port_up(p, 3000);
+    end
+  endtask
+
+  // Each lane in turn carries an odd add watermark one word above the others, so that its bit 0
+  // alone moves the add level by one word
+  task automatic odd_add_watermarks(int p, real base);
+    real raised;
+    for (int l = 0; l < 4; l++) begin
+      for (int other = 0; other < 4; other++) ring_write(p, 6'h10 + 6'(other), watermark_value(other == l ? 9 : 8, 12));
+      link_restart(p);
+      wait_cycles(WATERMARK_SETTLE);
+      latency_window(p, WATERMARK_WINDOW, raised);
+      watermark_check(p, $sformatf("latency rise with lane %0d's add watermark at 9, the others at 8", l), raised - base, 0.5, 1.5);
+    end
+  endtask
+
+  task automatic watermarks_port(int p);
+    int lane;
+    bit [15:0] value;
+    real base;
+    real raised [4];
+    real steady;
+    real lead_other;
+    real lead_late;
+    lane = p % 4;
+    traffic_kind[p] = 2;
+    wait_port_up(p, 3000);
+    traffic_on[p] = 1;
+
+    // Fast lanes: each lane's drop watermark in turn
+    lane_period[p] = 0.9944;
+    note($sformatf("port %0d: lane period now %0.4f ns, lanes in step", p, lane_period[p]));
+    watermark_lanes(p, 1, base, raised);
+
+    // Slow lanes: each lane's add watermark in turn
+    lane_period[p] = 1.0056;
+    note($sformatf("port %0d: lane period now %0.4f ns", p, lane_period[p]));
+    watermark_lanes(p, 0, base, raised);
+    odd_add_watermarks(p, base);
+
+    // The link comes back with lane p % 4 late
+    partners[p].lane_skew[lane] = WATERMARK_LEAD;
+    partners[p].last_lane = lane;
+    for (int l = 0; l < 4; l++) ring_write(p, 6'h10 + 6'(l), watermark_value(6, 12));
+    lane_period[p] = 0.9944;
+    link_restart(p);
+
+    // Fast lanes again: a leading lane's drop watermark decides only where it exceeds the late
+    // lane's by more than the lead
+    note($sformatf("port %0d: lane period now %0.4f ns, lane %0d late by %0d words", p, lane_period[p], lane, WATERMARK_LEAD));
+    wait_cycles(WATERMARK_SETTLE + 300);
+    latency_window(p, 2 * WATERMARK_WINDOW, steady);
+    ring_write(p, 6'h10 + 6'((lane + 1) % 4), watermark_value(6, 14));
+    wait_cycles(500);
+    latency_window(p, 2 * WATERMARK_WINDOW, lead_other);
+    watermark_check(p, $sformatf("latency change with leading lane %0d's drop watermark from 12 to 14", (lane + 1) % 4), lead_other - steady, -1.0, 1.0);
+    ring_write(p, 6'h10 + 6'(lane), watermark_value(6, 14));
+    wait_cycles(500);
+    latency_window(p, 2 * WATERMARK_WINDOW, lead_late);
+    watermark_check(p, $sformatf("latency rise with late lane %0d's drop watermark from 12 to 14", lane), lead_late - steady, 1.0, 3.0);
+
+    ring_read(p, 6'h14, value);
+    if (value != 0) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h after the watermark changes", p, value));
+    for (int l = 0; l < 4; l++) ring_write(p, 6'h10 + 6'(l), watermark_value(6, 14));
+    traffic_on[p] = 0;
+    drain(p, 3000);
+  endtask
+
+  // Buffer errors: the lanes of a port run 25% fast or slow until a buffer fails, and the far
+  // end skews them by two words so that lane p % 4 fails first. Ports 0 to 3 overflow lanes
+  // 0 to 3, ports 4 to 7 underflow them.
+  localparam int ERROR_LEAD = 2;
+  function automatic bit [15:0] error_bit(int lane, bit overflow);
+    return 16'(1) << (overflow ? lane : lane + 4);
+  endfunction
+
+  task automatic force_buffer_error(int p, bit overflow, real scale, output int retrain_cycle);
+    int pulses;
+    int waited;
+    pulses = retrains_seen[p];
+    for (int l = 0; l < 4; l++) lane_scale[p][l] = scale;
+    waited = 0;
+    while (retrains_seen[p] == pulses && waited < 300) begin
+      wait_cycles(1);
+      waited++;
+    end
+    for (int l = 0; l < 4; l++) lane_scale[p][l] = 1.0;
+    retrain_cycle = last_retrain_cycle[p];
+    if (retrains_seen[p] == pulses) bench_log::fail($sformatf("port %0d: no link_retrain with the lanes %s", p, overflow ? string'("fast") : string'("slow")));
+
+    // One buffer error in a data stream gives one pulse, from its framing error
+    wait_cycles(30);
+    if (retrains_seen[p] > pulses + 1) bench_log::fail($sformatf("port %0d: %0d link_retrain pulses for one buffer error", p, retrains_seen[p] - pulses));
+  endtask
+
+  // Lead of the failing lane for an overflow, or its lag for an underflow
+  function automatic void set_error_skew(int p, int lane, bit overflow);
+    for (int l = 0; l < 4; l++) partners[p].lane_skew[l] = (l == lane) == !overflow ? ERROR_LEAD : 0;
+  endfunction
+
+  task automatic buffer_errors_port(int p);
+    int lane;
+    bit overflow;
+    bit [15:0] value;
+    bit [15:0] flag;
+    int retrain_cycle;
+    lane = p % 4;
+    overflow = p < 4;
+    flag = error_bit(lane, overflow);
+    traffic_kind[p] = 2;
+    wait_port_up(p, 3000);
+    traffic_on[p] = 1;
+    wait_cycles(300 + 20 * p);
+    ring_read(p, 6'h14, value);
+    if (value != 0) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h before any error", p, value));
+    force_buffer_error(p, overflow, overflow ? 0.8 : 1.25, retrain_cycle);
+    note($sformatf("port %0d: lane %0d %s, link_retrain in cycle %0d", p, lane, overflow ? string'("overflowed") : string'("underflowed"), retrain_cycle));
+
+    // The far end skews the lanes for the second error as the link returns to L0
+    set_error_skew(p, (p + 2) % 4, !overflow);
+    wait_port_up(p, 3000);
+    wait_cycles(200);
+
+    // The error stays through the retrain and a receive reset, and clears only where 1 is
+    // written
+    ring_read(p, 6'h14, value);
+    if (value != flag) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h after lane %0d %s, expected %04h", p, value, lane, overflow ? string'("overflowed") : string'("underflowed"), flag));
+    rx_reset_port(p, 0.3, 0);
+    wait_port_up(p, 3000);
+    ring_read(p, 6'h14, value);
+    if (value != flag) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h after a receive reset, expected %04h", p, value, flag));
+    ring_write(p, 6'h14, ~flag);
+    ring_read(p, 6'h14, value);
+    if (value != flag) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h after writing %04h, expected %04h", p, value, ~flag, flag));
+    ring_write(p, 6'h14, flag);
+
+    // The other kind of error on lane p + 2, so that every tile meets both
+    lane = (p + 2) % 4;
+    overflow = !overflow;
+    flag = error_bit(lane, overflow);
+    wait_cycles(100);
+    force_buffer_error(p, overflow, overflow ? 0.8 : 1.25, retrain_cycle);
+    wait_port_up(p, 3000);
+    wait_cycles(100);
+    ring_read(p, 6'h14, value);
+    if (value != flag) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h after lane %0d %s, expected %04h", p, value, lane, overflow ? string'("overflowed") : string'("underflowed"), flag));
+    ring_write(p, 6'h14, flag);
+    ring_read(p, 6'h14, value);
+    if (value != 0) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h after clearing %04h", p, value, flag));
+    wait_cycles(300);
+    traffic_on[p] = 0;
+    drain(p, 3000);
+    early_error(p);
+    slow_start(p, SLOW_SCALE);
+    quarter_rate_underflow(p);
+  endtask
+
+  // A buffer error before the SDS that follows L0 entry. Lanes 0 to 2 run at twice the rate
+  // and lane 3 comes eight words late, so that the early lanes overflow while they hold the
+  // SDS for lane 3. They restart past the SDS, so the framer sees no stream, and the error must
+  // ask for the retrain itself.
+  task automatic early_error(int p);
+    bit [15:0] value;
+    int pulses;
+    int waited;
+    set_link(p, LINK_RECOVERY);
+    wait_cycles(40);
+    for (int l = 0; l < 4; l++) begin
+      partners[p].lane_skew[l] = l == 3 ? link_pkg::MAX_LANE_SKEW : 0;
+      lane_scale[p][l] = l == 3 ? 1.0 : 0.5;
+    end
+    pulses = retrains_seen[p];
+    set_link(p, LINK_L0);
+    waited = 0;
+    while (retrains_seen[p] == pulses && waited < 300) begin
+      wait_cycles(1);
+      waited++;
+    end
+    for (int l = 0; l < 4; l++) begin
+      partners[p].lane_skew[l] = 0;
+      lane_scale[p][l] = 1.0;
+    end
+    note($sformatf("port %0d: lanes 0 to 2 at twice the rate from L0 entry, link_retrain %0d cycles later", p, waited));
+    if (retrains_seen[p] == pulses) begin
+      bench_log::fail($sformatf("port %0d: no link_retrain within %0d cycles of a buffer error before SDS", p, waited));
+      set_link(p, LINK_RECOVERY);
+      wait_cycles(40);
+      set_link(p, LINK_L0);
+    end
+    wait_port_up(p, 3000);
+    ring_read(p, 6'h14, value);
+    if (value[3:0] == 4'h0 || value[7:4] != 4'h0) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h after overflows before SDS, expected overflow bits alone", p, value));
+    ring_write(p, 6'h14, value);
+  endtask
+
+  // Lanes that start at a third of the rate underflow as they leave the SDS, with the write
+  // pointer moving only every third cycle. Each such underflow is a buffer error.
+  localparam real SLOW_SCALE = 3.0;
+
+  task automatic slow_start(int p, real scale);
+    bit [15:0] value;
+    int pulses;
+    int waited;
+    set_link(p, LINK_RECOVERY);
+    wait_cycles(40);
+    for (int l = 0; l < 4; l++) lane_scale[p][l] = scale;
+    pulses = retrains_seen[p];
+    set_link(p, LINK_L0);
+    waited = 0;
+    while (retrains_seen[p] == pulses && waited < 300) begin
+      wait_cycles(1);
+      waited++;
+    end
+    for (int l = 0; l < 4; l++) lane_scale[p][l] = 1.0;
+    note($sformatf("port %0d: lanes at %0.2f times the period from L0 entry, link_retrain %0d cycles later", p, scale, waited));
+    if (retrains_seen[p] == pulses) bench_log::fail($sformatf("port %0d: no link_retrain within %0d cycles with slow lanes", p, waited));
+    wait_port_up(p, 3000);
+    ring_read(p, 6'h14, value);
+    note($sformatf("port %0d: EB_ERROR_STATUS %04h after the slow start", p, value));
+    if (value[7:4] == 4'h0 || value[3:0] != 4'h0) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h after slow lanes underflowed, expected underflow bits alone", p, value));
+    ring_write(p, 6'h14, value);
+  endtask
+
+  // Lanes that drop to a quarter of the rate in a running stream move the write pointer every
+  // fourth cycle, so the underflow that follows can come two or three cycles after a move. Only
+  // the next move, one or two cycles after the underflow, then qualifies its record. The lanes
+  // slow down at gearbox frame word 14, so that the pause of the frame stays clear of the
+  // underflow.
+  localparam real QUARTER_SCALE = 4.0;
+
+  task automatic quarter_rate_underflow(int p);
+    int lane;
+    bit [15:0] flag;
+    bit [15:0] value;
+    int retrain_cycle;
+    lane = p % 4;
+    flag = error_bit(lane, 0);
+    set_error_skew(p, lane, 0);
+    link_restart(p);
+    wait_cycles(200);
+    while (partners[p].encoder.words_popped % 65 != 14) @(posedge lane_clk[p][0]);
+    force_buffer_error(p, 0, QUARTER_SCALE, retrain_cycle);
+    note($sformatf("port %0d: lanes at a quarter of the rate, lane %0d late, link_retrain in cycle %0d", p, lane, retrain_cycle));
+    wait_port_up(p, 3000);
+    wait_cycles(100);
+    ring_read(p, 6'h14, value);
+    if (value != flag) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h after lane %0d underflowed at a quarter of the rate, expected %04h", p, value, lane, flag));
+    ring_write(p, 6'h14, value);
+    for (int l = 0; l < 4; l++) partners[p].lane_skew[l] = 0;
+    link_restart(p);
+  endtask
+
+  // A clear of EB_ERROR_STATUS and the error it clears in the same core cycle. A CONTROL write
+  // gives the write's link_retrain cycle. When both meet, an overflow's own pulse comes one
+  // cycle after it, and an underflow's, whose record waits for the write pointer, four cycles
+  // before it. The lanes run at twice or half the rate, so the error comes sooner or later by
+  // one or two cycles for each word of fill, which the flow-control report latency shows before
+  // each attempt. Each attempt aims the error at one offset from the clear, corrected by what
+  // the last attempt missed, until the error fell one cycle before, in and one cycle after the
+  // clear's cycle.
+  bit collision_clear_done;
+
+  task automatic buffer_error_collision(int p, bit overflow);
+    bit [15:0] flag;
+    bit [15:0] value;
+    bit [15:0] expected;
+    int write_latency;
+    int error_latency;
+    int start;
+    int aim;
+    int target;
+    int offset;
+    int retrain_cycle;
+    int pulses;
+    int hits [3];
+    int meet;
+    real scale;
+    real latency;
+    real latency_reference;
+    int predicted;
+    flag = error_bit(p % 4, overflow);
+    scale = overflow ? 0.5 : 2.0;
+    meet = overflow ? 1 : -4;
+    traffic_on[p] = 1;
+    wait_port_up(p, 3000);
+    wait_cycles(200);
+
+    // Latency of a write alone, whose retrain also brings the skew for this error, then of an
+    // error alone
+    set_error_skew(p, p % 4, overflow);
+    @(negedge ring_clk);
+    start = cycle_now();
+    pulses = retrains_seen[p];
+    ring_write(p, 6'h01, 16'h0001);
+    while (retrains_seen[p] == pulses) wait_cycles(1);
+    write_latency = last_retrain_cycle[p] - start;
+    wait_port_up(p, 3000);
+    wait_cycles(50);
+    latency_window(p, 200, latency_reference);
+    @(negedge core_clk);
+    start = cycle_now();
+    force_buffer_error(p, overflow, scale, retrain_cycle);
+    error_latency = retrain_cycle - start;
+    note($sformatf("port %0d: link_retrain %0d cycles after a CONTROL write, %0d cycles after the lanes changed rate", p, write_latency, error_latency));
+    wait_port_up(p, 3000);
+    wait_cycles(200);
+    ring_write(p, 6'h14, flag);
+
+    hits = '{0, 0, 0};
+    for (int attempt = 0; attempt < 10 && (hits[0] == 0 || hits[1] == 0 || hits[2] == 0); attempt++) begin
+      target = hits[1] == 0 ? 0 : hits[0] == 0 ? -1 : 1;
+      latency_window(p, 200, latency);
+      predicted = error_latency + int'((overflow ? -1.0 : 2.0) * (latency - latency_reference));
+      // Issue the clear a fixed number of ring cycles ahead, so that the error may start first
+      @(negedge ring_clk);
+      start = cycle_now() + 40;
+      aim = start + write_latency + meet + target;
+      collision_clear_done = 0;
+      fork
+        begin
+          while (cycle_now() < start) @(negedge ring_clk);
+          ring_write(p, 6'h14, flag);
+          collision_clear_done = 1;
+        end
+      join_none
+      while (cycle_now() < aim - predicted) @(negedge core_clk);
+      force_buffer_error(p, overflow, scale, retrain_cycle);
+      wait (collision_clear_done);
+      offset = retrain_cycle - (start + write_latency + meet);
+      error_latency += retrain_cycle - aim;
+      wait_port_up(p, 3000);
+      wait_cycles(50);
+      ring_read(p, 6'h14, value);
+      expected = offset >= 0 ? flag : 16'h0000;
+      note($sformatf("port %0d: error %0d cycles after the clear's cycle, EB_ERROR_STATUS %04h", p, offset, value));
+      if (value != expected) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h with the error %0d cycles after a clearing write's cycle, expected %04h", p, value, offset, expected));
+      if (offset >= -1 && offset <= 1) hits[offset + 1]++;
+      if (value != 0) ring_write(p, 6'h14, flag);
     end
+    if (hits[0] == 0 || hits[1] == 0 || hits[2] == 0) bench_log::fail($sformatf("port %0d: the error never fell one cycle before, in and after the clear's cycle (%0d, %0d and %0d times)", p, hits[0], hits[1], hits[2]));
+    traffic_on[p] = 0;
+    drain(p, 3000);
+  endtask
+
+  // Overflow margin at the highest drop watermark: lanes at +5,600 ppm with lane 3 eight words
+  // late. Each lane is delayed by its own number of bits and runs at its own clock phase, so
+  // that the gearbox pauses fall on different stream words on each lane and port.
+  localparam int MARGIN_SKEW = 8;
+  localparam int MARGIN_CYCLES = 4000;
+
+  task automatic margins_port(int p);
+    bit [15:0] value;
+    bit error;
+    bit completed;
+    int drop;
+    traffic_kind[p] = 2;
+    wait_port_up(p, 3000);
+    traffic_on[p] = 1;
+
+    // Take the highest drop watermark that the register accepts
+    drop = 0;
+    for (int candidate = 16; candidate >= 12 && drop == 0; candidate--) begin
+      ring_access(1, p, 6'h10, watermark_value(6, candidate), error, value, completed);
+      if (completed && !error) drop = candidate;
+    end
+    note($sformatf("port %0d: highest drop watermark accepted %0d", p, drop));
+    if (drop != 14) bench_log::fail($sformatf("port %0d: EB_WATERMARK takes a drop watermark of %0d, above the legal 14", p, drop));
+    for (int l = 1; l < 4; l++) watermark_write(p, l, 6, drop);
+
+    lane_period[p] = 0.9944;
+    wait_cycles(MARGIN_CYCLES);
+    ring_read(p, 6'h14, value);
+    note($sformatf("port %0d: EB_ERROR_STATUS %04h after %0d cycles at drop watermark %0d, lane bit delays %0d, %0d, %0d and %0d", p, value, MARGIN_CYCLES, drop, lane_bit_delay[p][0], lane_bit_delay[p][1], lane_bit_delay[p][2], lane_bit_delay[p][3]));
+    if (value != 0) bench_log::fail($sformatf("port %0d: EB_ERROR_STATUS reads %04h at drop watermark %0d with %0d words of skew", p, value, drop, MARGIN_SKEW));
+    traffic_on[p] = 0;
+    drain(p, 3000);
+
+    // Slow lanes at the lowest add watermark, then the stream stops
+    lane_period[p] = 1.0056;
+    note($sformatf("port %0d: lane period now %0.4f ns", p, lane_period[p]));
+    stream_stops(p);
   endtask
 
   // STATUS follows link_state and the data link state
@@ -2612,10 +3165,81 @@
       "clocking": clocking_port(p);
       "resets": resets_port_rx(p);
       "credits": credits_port(p);
+      "watermarks": watermarks_port(p);
+      "buffer_errors": buffer_errors_port(p);
+      "margins": margins_port(p);
       default: ;
     endcase
   endtask
 
+  // Quiet link checks, with the error counters and buffer status of three ports read meanwhile
+  // The reads and the wait run one after the other, without a fork, because a fork in this
+  // long process has been seen to lose its join in the coverage build.
+  task automatic quiet_checks();
+    int start;
+    start = cycle_now();
+    if (test_name != "resets") begin
+      for (int i = 0; i < 3; i++) check_counters((run_index() + 3 * i) % PORTS);
+    end
+    if (test_name != "buffer_errors") begin
+      for (int i = 0; i < 3; i++) check_no_buffer_error((run_index() + 3 * i) % PORTS);
+    end
+    wait_until_cycle(start + 1000);
+  endtask
+
+  // Settings of the elastic-buffer runs, before the ports start
+  function automatic void configure_buffer_runs();
+    // Watermarks and margins: the lanes start in step, the reports move with the fill, and
+    // TLPs under way when the link leaves L0 come back by NAK or replay
+    if (test_name == "watermarks" || test_name == "margins") begin
+      for (int p = 0; p < PORTS; p++) begin
+        partners[p].naks_allowed = 1000;
+        partners[p].gaps_allowed = 1;
+        partners[p].timeouts_allowed = 1;
+        partners[p].ack_check = 0;
+        cores[p].bad_allowed = 1;
+      end
+    end
+    if (test_name == "watermarks") begin
+      for (int p = 0; p < PORTS; p++) begin
+        partners[p].last_lane = p % 4;
+        partners[p].fc_report_min = FC_REPORT_MIN - 12;
+        partners[p].fc_report_max = FC_REPORT_MAX + 12;
+      end
+    end
+
+    // Margins: lane 3 comes last by the largest skew, and every lane has its own pause phase
+    if (test_name == "margins") begin
+      for (int p = 0; p < PORTS; p++) begin
+        partners[p].lane_skew[3] = MARGIN_SKEW;
+        partners[p].last_lane = 3;
+        partners[p].fc_report_min = FC_REPORT_MIN - 12;
+        partners[p].fc_report_max = FC_REPORT_MAX + 12;
+        lane_bit_delay[p][0] = (10 + 5 * p) % 32;
+        lane_bit_delay[p][1] = (18 + 4 * p) % 32;
+        lane_bit_delay[p][2] = (4 + 4 * p) % 32;
+        lane_bit_delay[p][3] = (15 + 6 * p) % 32;
+        for (int l = 0; l < 4; l++) lane_phase[p][l] = 0.05 + 0.09 * real'((6 + 3 * p + 5 * l) % 10);
+      end
+    end
+
+    // Buffer errors: each port loses its stream once and recovers by retrain and replay
+    if (test_name == "buffer_errors") begin
+      for (int p = 0; p < PORTS; p++) begin
+        retrain_allowed[p] = 1;
+        framing_injected[p] = 1;
+        partners[p].naks_allowed = 1000;
+        partners[p].gaps_allowed = 1;
+        partners[p].timeouts_allowed = 1;
+        partners[p].ack_check = 0;
+        cores[p].bad_allowed = 1;
+        partners[p].fc_report_min = FC_REPORT_MIN - 12;
+        partners[p].fc_report_max = FC_REPORT_MAX + 12;
+        set_error_skew(p, p % 4, p < 4);
+      end
+    end
+  endfunction
+
   // Sequence of the run
   initial begin
     real period_argument;
@@ -2698,7 +3322,11 @@
       credit_release_header[p] = '0;
       credit_release_data[p] = '0;
       credit_rx_empty[p] = 1;
-      for (int l = 0; l < 4; l++) lane_phase[p][l] = 0.25;
+      for (int l = 0; l < 4; l++) begin
+        lane_phase[p][l] = 0.25;
+        lane_scale[p][l] = 1.0;
+        lane_bit_delay[p][l] = 0;
+      end
       partners[p] = new($sformatf("port %0d partner", p), 101 + p);
       partners[p].front_end_latency = FRONT_END_LATENCY;
       partners[p].fc_report_min = FC_REPORT_MIN;
@@ -2737,6 +3365,8 @@
       end
     end
 
+    configure_buffer_runs();
+
     // Errors: ports 1, 2 and 7 lose TLPs on the link and recover by timeout; the others are
     // judged against the receive model of the tile
     if (test_name == "errors") begin
@@ -2759,7 +3389,7 @@
       "ring": run_ring();
       "resets": run_resets();
       "credits": run_credits();
-      "latency", "errors", "clocking": begin
+      "latency", "errors", "clocking", "watermarks", "buffer_errors", "margins": begin
         power_up();
         scenario_go = 1;
         wait_all_ports();
@@ -2784,6 +3414,11 @@
           wait_all_ports();
           scenario_go = 0;
         end
+        if (test_name == "buffer_errors") begin
+          note("collisions of a clear and an error, overflow on port 3 and underflow on port 4");
+          buffer_error_collision(3, 1);
+          buffer_error_collision(4, 0);
+        end
         if (test_name == "latency") begin
           $display("latency: %0d ACK samples (%0d excluded, shortest raw %0d), %0d NAK samples (%0d excluded, shortest raw %0d), F = %0d", ack_samples, ack_excluded, ack_raw_min, nak_samples, nak_excluded, nak_raw_min, FRONT_END_LATENCY);
           $display("latency: ACK samples cover %0d of 65 gearbox phases, %0d with a SKP block in the loop; NAK samples cover %0d phases, %0d with a SKP block", phases_seen(ack_phase_seen), ack_skp_samples, phases_seen(nak_phase_seen), nak_skp_samples);
@@ -2796,13 +3431,7 @@
       default: bench_log::fail($sformatf("unknown test %s", test_name));
     endcase
 
-    // Quiet link checks, with the error counters of three ports read meanwhile
-    fork
-      wait_cycles(1000);
-      if (test_name != "resets") begin
-        for (int i = 0; i < 3; i++) check_counters((run_index() + 3 * i) % PORTS);
-      end
-    join
+    quiet_checks();
     for (int p = 0; p < PORTS; p++) final_port_checks(p);
     finish_run();
   end
@@ -2816,6 +3445,9 @@
       "clocking": return 4;
       "ring": return 6;
       "credits": return 7;
+      "watermarks": return 1;
+      "buffer_errors": return 2;
+      "margins": return 4;
       default: return 5;
     endcase
   endfunction
@@ -2892,6 +3524,9 @@
       "resets": limit_ns = 12000;
       "ring": limit_ns = 50000;
       "credits": limit_ns = 45000;
+      "watermarks": limit_ns = 40000;
+      "buffer_errors": limit_ns = 24000;
+      "margins": limit_ns = 30000;
       default: limit_ns = 10000;
     endcase
     period = 1.0;
