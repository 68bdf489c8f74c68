diff -ruN a/rtl/eb_watermark_source.sv b/rtl/eb_watermark_source.sv
--- a/rtl/eb_watermark_source.sv
+++ b/rtl/eb_watermark_source.sv
@@ -3,15 +3,27 @@
 module eb_watermark_source
   import link_pkg::*;
 (
+  input  logic                  clk,
+  input  logic                  reset,
+  input  logic                  load,
+  input  logic [LANES-1:0][4:0] add_setting,
+  input  logic [LANES-1:0][4:0] drop_setting,
   output logic [LANES-1:0][4:0] add_watermark,
   output logic [LANES-1:0][4:0] drop_watermark
 );
 
-  // Drive every lane from the package values
-  always_comb begin
+  // Copy the register settings next to the buffers
+  // The copy loads only at the start of a data block or while the lanes are not
+  // deskewed, so that both decisions of one SKP block see the same pair.
+  always_ff @(posedge clk) begin
     for (int lane = 0; lane < LANES; lane++) begin
-      add_watermark[lane] = EB_ADD_WATERMARK;
-      drop_watermark[lane] = EB_DROP_WATERMARK;
+      if (reset) begin
+        add_watermark[lane] <= EB_ADD_WATERMARK;
+        drop_watermark[lane] <= EB_DROP_WATERMARK;
+      end else if (load) begin
+        add_watermark[lane] <= add_setting[lane];
+        drop_watermark[lane] <= drop_setting[lane];
+      end
     end
   end
 
diff -ruN a/rtl/link_pkg.sv b/rtl/link_pkg.sv
--- a/rtl/link_pkg.sv
+++ b/rtl/link_pkg.sv
@@ -81,6 +81,12 @@
   parameter logic [4:0] EB_ADD_WATERMARK = 5'd6;
   parameter logic [4:0] EB_DROP_WATERMARK = 5'd14;
 
+  // Legal programmed watermarks, with a gap between the ranges that keeps add and drop apart
+  parameter logic [4:0] EB_ADD_WATERMARK_MIN = 5'd5;
+  parameter logic [4:0] EB_ADD_WATERMARK_MAX = 5'd10;
+  parameter logic [4:0] EB_DROP_WATERMARK_MIN = 5'd12;
+  parameter logic [4:0] EB_DROP_WATERMARK_MAX = 5'd16;
+
   // Ring flit kinds
   parameter logic [1:0] FLIT_NONE = 2'd0;
   parameter logic [1:0] FLIT_WRITE = 2'd1;
diff -ruN a/rtl/link_tile.sv b/rtl/link_tile.sv
--- a/rtl/link_tile.sv
+++ b/rtl/link_tile.sv
@@ -188,11 +188,11 @@
   logic             rxb_aligned;
   logic [LANES-1:0][31:0] lane_rx_data;
 
-  // Elastic buffer error nets stay named for the sticky status register of the ECO
-  /* verilator lint_off UNUSEDSIGNAL */
+  // Elastic buffer errors and watermark settings, between the front end and the registers
   logic [LANES-1:0] eb_overflow;
   logic [LANES-1:0] eb_underflow;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic [LANES-1:0][4:0] eb_add_watermark;
+  logic [LANES-1:0][4:0] eb_drop_watermark;
 
   assign lane_rx_data = {lane3_rx_data, lane2_rx_data, lane1_rx_data, lane0_rx_data};
 
@@ -202,6 +202,8 @@
     .lane_clk(lane_clk),
     .lane_reset(lane_reset),
     .lane_data(lane_rx_data),
+    .add_setting(eb_add_watermark),
+    .drop_setting(eb_drop_watermark),
     .rxb_valid(rxb_valid),
     .rxb_data(rxb_data),
     .rxb_block_start(rxb_block_start),
@@ -791,9 +793,13 @@
     .replay_started(replay_started),
     .rx_overflow(rx_overflow),
     .rx_framing_error(rx_framing_error),
+    .eb_overflow(eb_overflow),
+    .eb_underflow(eb_underflow),
     .force_retrain(force_retrain),
     .replay_timer_limit(replay_timer_limit),
-    .ack_latency_limit(ack_latency_limit)
+    .ack_latency_limit(ack_latency_limit),
+    .eb_add_watermark(eb_add_watermark),
+    .eb_drop_watermark(eb_drop_watermark)
   );
 
 endmodule
diff -ruN a/rtl/rx_front_end.sv b/rtl/rx_front_end.sv
--- a/rtl/rx_front_end.sv
+++ b/rtl/rx_front_end.sv
@@ -8,6 +8,8 @@
   input  logic [LANES-1:0]       lane_clk,
   input  logic [LANES-1:0]       lane_reset,
   input  logic [LANES-1:0][31:0] lane_data,
+  input  logic [LANES-1:0][4:0]  add_setting,
+  input  logic [LANES-1:0][4:0]  drop_setting,
   output logic                   rxb_valid,
   output logic [127:0]           rxb_data,
   output logic                   rxb_block_start,
@@ -46,12 +48,22 @@
   logic [LANES-1:0]        read_request;
   logic [LANES-1:0]        read_skip;
   logic [LANES-1:0]        resync;
+  logic [LANES-1:0]        overflow_now;
+  logic [LANES-1:0]        underflow_now;
 
-  // Watermarks, kept as a separate instance for later rewiring
+  // Watermarks
   logic [LANES-1:0][4:0]   add_watermark;
   logic [LANES-1:0][4:0]   drop_watermark;
+  logic                    watermark_load;
+
+  assign watermark_load = rxb_block_start || !rxb_aligned;
 
   eb_watermark_source u_watermarks (
+    .clk(clk),
+    .reset(reset),
+    .load(watermark_load),
+    .add_setting(add_setting),
+    .drop_setting(drop_setting),
     .add_watermark(add_watermark),
     .drop_watermark(drop_watermark)
   );
@@ -107,8 +119,8 @@
     .fresh_ready(fresh_ready[0]),
     .add_request(add_request[0]),
     .drop_request(drop_request[0]),
-    .eb_overflow(eb_overflow[0]),
-    .eb_underflow(eb_underflow[0])
+    .eb_overflow(overflow_now[0]),
+    .eb_underflow(underflow_now[0])
   );
 
   // Lane 1
@@ -162,8 +174,8 @@
     .fresh_ready(fresh_ready[1]),
     .add_request(add_request[1]),
     .drop_request(drop_request[1]),
-    .eb_overflow(eb_overflow[1]),
-    .eb_underflow(eb_underflow[1])
+    .eb_overflow(overflow_now[1]),
+    .eb_underflow(underflow_now[1])
   );
 
   // Lane 2
@@ -217,8 +229,8 @@
     .fresh_ready(fresh_ready[2]),
     .add_request(add_request[2]),
     .drop_request(drop_request[2]),
-    .eb_overflow(eb_overflow[2]),
-    .eb_underflow(eb_underflow[2])
+    .eb_overflow(overflow_now[2]),
+    .eb_underflow(underflow_now[2])
   );
 
   // Lane 3
@@ -272,8 +284,8 @@
     .fresh_ready(fresh_ready[3]),
     .add_request(add_request[3]),
     .drop_request(drop_request[3]),
-    .eb_overflow(eb_overflow[3]),
-    .eb_underflow(eb_underflow[3])
+    .eb_overflow(overflow_now[3]),
+    .eb_underflow(underflow_now[3])
   );
 
   // Deskew and unstripe
@@ -287,8 +299,8 @@
     .fresh_ready(fresh_ready),
     .add_request(add_request),
     .drop_request(drop_request),
-    .eb_overflow(eb_overflow),
-    .eb_underflow(eb_underflow),
+    .eb_overflow(overflow_now),
+    .eb_underflow(underflow_now),
     .read_request(read_request),
     .read_skip(read_skip),
     .resync(resync),
@@ -303,4 +315,22 @@
     .rxb_aligned(rxb_aligned)
   );
 
+  // Register the buffer errors for the status register
+  // An underflow counts only while its lane still delivers words, one within the last
+  // three cycles, because a stream that stops, as when the link leaves L0, always ends
+  // in one.
+  logic [LANES-1:0] live_before;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      live_before <= '0;
+      eb_overflow <= '0;
+      eb_underflow <= '0;
+    end else begin
+      live_before <= live;
+      eb_overflow <= overflow_now;
+      eb_underflow <= underflow_now & (live | live_before);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/tile_registers.sv b/rtl/tile_registers.sv
--- a/rtl/tile_registers.sv
+++ b/rtl/tile_registers.sv
@@ -27,11 +27,15 @@
   input  logic        replay_started,
   input  logic        rx_overflow,
   input  logic        rx_framing_error,
+  input  logic [LANES-1:0] eb_overflow,
+  input  logic [LANES-1:0] eb_underflow,
 
   // Control outputs
   output logic        force_retrain,
   output logic [15:0] replay_timer_limit,
-  output logic [15:0] ack_latency_limit
+  output logic [15:0] ack_latency_limit,
+  output logic [LANES-1:0][4:0] eb_add_watermark,
+  output logic [LANES-1:0][4:0] eb_drop_watermark
 );
 
   localparam int COUNTERS = 5;
@@ -47,6 +51,13 @@
   logic                write_access;
   logic [15:0]         read_data;
   logic                read_error;
+  logic                watermark_access;
+  logic [1:0]          watermark_lane;
+  logic                watermark_legal;
+  logic                watermark_refused;
+  logic [LANES-1:0]    overflow_status;
+  logic [LANES-1:0]    underflow_status;
+  logic                status_clear;
 
   assign write_access = access_valid && access_write;
 
@@ -94,6 +105,39 @@
     end
   end
 
+  // Accept a watermark write only when both fields are in range
+  assign watermark_access = access_address[5:2] == REG_EB_WATERMARK_BASE[5:2];
+  assign watermark_lane = access_address[1:0];
+  assign watermark_legal = (access_data[4:0] >= EB_ADD_WATERMARK_MIN) && (access_data[4:0] <= EB_ADD_WATERMARK_MAX) &&
+                           (access_data[12:8] >= EB_DROP_WATERMARK_MIN) && (access_data[12:8] <= EB_DROP_WATERMARK_MAX);
+  assign watermark_refused = access_write && watermark_access && !watermark_legal;
+
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (reset) begin
+        eb_add_watermark[lane] <= EB_ADD_WATERMARK;
+        eb_drop_watermark[lane] <= EB_DROP_WATERMARK;
+      end else if (write_access && watermark_access && watermark_legal && (watermark_lane == 2'(lane))) begin
+        eb_add_watermark[lane] <= access_data[4:0];
+        eb_drop_watermark[lane] <= access_data[12:8];
+      end
+    end
+  end
+
+  // Sticky buffer errors, cleared by writing 1
+  // A set in the cycle of a clearing write wins, so no error is lost.
+  assign status_clear = write_access && (access_address == REG_EB_ERROR_STATUS);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      overflow_status <= '0;
+      underflow_status <= '0;
+    end else begin
+      overflow_status <= (overflow_status & ~(status_clear ? access_data[3:0] : 4'd0)) | eb_overflow;
+      underflow_status <= (underflow_status & ~(status_clear ? access_data[7:4] : 4'd0)) | eb_underflow;
+    end
+  end
+
   // Decode reads
   always_comb begin
     read_data = '0;
@@ -108,8 +152,9 @@
       REG_FRAMING_ERROR: read_data = counter[COUNT_FRAMING];
       REG_REPLAY_TIMER_LIMIT: read_data = replay_timer_limit;
       REG_ACK_LATENCY_LIMIT: read_data = ack_latency_limit;
-      REG_EB_WATERMARK_BASE, REG_EB_WATERMARK_BASE + 6'd1, REG_EB_WATERMARK_BASE + 6'd2, REG_EB_WATERMARK_BASE + 6'd3: read_data = '0;
-      REG_EB_ERROR_STATUS: read_data = '0;
+      REG_EB_WATERMARK_BASE, REG_EB_WATERMARK_BASE + 6'd1, REG_EB_WATERMARK_BASE + 6'd2, REG_EB_WATERMARK_BASE + 6'd3:
+        read_data = {3'd0, eb_drop_watermark[watermark_lane], 3'd0, eb_add_watermark[watermark_lane]};
+      REG_EB_ERROR_STATUS: read_data = {8'd0, underflow_status, overflow_status};
       default: read_error = 1'b1;
     endcase
   end
@@ -124,7 +169,7 @@
       response_valid <= access_valid;
       if (access_valid) begin
         response_data <= read_data;
-        response_error <= read_error;
+        response_error <= read_error || watermark_refused;
       end
     end
   end
