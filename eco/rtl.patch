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
 
diff -ruN a/rtl/link_control.sv b/rtl/link_control.sv
--- a/rtl/link_control.sv
+++ b/rtl/link_control.sv
@@ -19,6 +19,7 @@
   input  logic       link_retrain_request,
   input  logic       rx_framing_error,
   input  logic       force_retrain,
+  input  logic       buffer_retrain,
 
   // Link layer state to the other units
   output logic       dl_active,
@@ -156,7 +157,7 @@
   end
 
   // Pulse retrain once per burst of causes
-  assign retrain_event = link_retrain_request || rx_framing_error || force_retrain;
+  assign retrain_event = link_retrain_request || rx_framing_error || force_retrain || (buffer_retrain && link_l0);
 
   always_ff @(posedge clk) begin
     if (reset) begin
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
+  parameter logic [4:0] EB_DROP_WATERMARK_MAX = 5'd14;
+
   // Ring flit kinds
   parameter logic [1:0] FLIT_NONE = 2'd0;
   parameter logic [1:0] FLIT_WRITE = 2'd1;
diff -ruN a/rtl/link_tile.sv b/rtl/link_tile.sv
--- a/rtl/link_tile.sv
+++ b/rtl/link_tile.sv
@@ -144,6 +144,7 @@
   logic       force_retrain;
   logic       link_retrain_request;
   logic       rx_framing_error;
+  logic       buffer_retrain;
 
   logic        dllp_ack_valid;
   logic        dllp_nak_valid;
@@ -166,6 +167,7 @@
     .link_retrain_request(link_retrain_request),
     .rx_framing_error(rx_framing_error),
     .force_retrain(force_retrain),
+    .buffer_retrain(buffer_retrain),
     .dl_active(dl_active),
     .dl_reset(dl_reset),
     .link_l0(link_l0),
@@ -188,11 +190,11 @@
   logic             rxb_aligned;
   logic [LANES-1:0][31:0] lane_rx_data;
 
-  // Elastic buffer error nets stay named for the sticky status register of the ECO
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic [LANES-1:0] eb_overflow;
-  logic [LANES-1:0] eb_underflow;
-  /* verilator lint_on UNUSEDSIGNAL */
+  // Elastic buffer errors and watermark settings, between the front end and the registers
+  logic [LANES-1:0] overflow_record;
+  logic [LANES-1:0] underflow_record;
+  logic [LANES-1:0][4:0] eb_add_watermark;
+  logic [LANES-1:0][4:0] eb_drop_watermark;
 
   assign lane_rx_data = {lane3_rx_data, lane2_rx_data, lane1_rx_data, lane0_rx_data};
 
@@ -202,6 +204,8 @@
     .lane_clk(lane_clk),
     .lane_reset(lane_reset),
     .lane_data(lane_rx_data),
+    .add_setting(eb_add_watermark),
+    .drop_setting(eb_drop_watermark),
     .rxb_valid(rxb_valid),
     .rxb_data(rxb_data),
     .rxb_block_start(rxb_block_start),
@@ -209,8 +213,9 @@
     .rxb_sds(rxb_sds),
     .rxb_error(rxb_error),
     .rxb_aligned(rxb_aligned),
-    .eb_overflow(eb_overflow),
-    .eb_underflow(eb_underflow)
+    .overflow_record(overflow_record),
+    .underflow_record(underflow_record),
+    .buffer_retrain(buffer_retrain)
   );
 
   // Receive link layer
@@ -791,9 +796,13 @@
     .replay_started(replay_started),
     .rx_overflow(rx_overflow),
     .rx_framing_error(rx_framing_error),
+    .overflow_record(overflow_record),
+    .underflow_record(underflow_record),
     .force_retrain(force_retrain),
     .replay_timer_limit(replay_timer_limit),
-    .ack_latency_limit(ack_latency_limit)
+    .ack_latency_limit(ack_latency_limit),
+    .eb_add_watermark(eb_add_watermark),
+    .eb_drop_watermark(eb_drop_watermark)
   );
 
 endmodule
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -148,7 +148,7 @@
       ring_response_data <= held_data;
       ring_response_error <= 1'b1;
     end else begin
-      ring_response_data <= held_write ? held_data : core_response_data;
+      ring_response_data <= core_response_data;
       ring_response_error <= core_response_error;
     end
   end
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
@@ -15,8 +17,9 @@
   output logic                   rxb_sds,
   output logic                   rxb_error,
   output logic                   rxb_aligned,
-  output logic [LANES-1:0]       eb_overflow,
-  output logic [LANES-1:0]       eb_underflow
+  output logic [LANES-1:0]       overflow_record,
+  output logic [LANES-1:0]       underflow_record,
+  output logic                   buffer_retrain
 );
 
   // Gearbox to descrambler
@@ -46,12 +49,22 @@
   logic [LANES-1:0]        read_request;
   logic [LANES-1:0]        read_skip;
   logic [LANES-1:0]        resync;
+  logic [LANES-1:0]        eb_overflow;
+  logic [LANES-1:0]        eb_underflow;
 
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
@@ -303,4 +316,57 @@
     .rxb_aligned(rxb_aligned)
   );
 
+  // Record the buffer errors
+  // A stream that stops, as when the link leaves L0, always ends in an underflow. An
+  // underflow therefore counts only if the lane's write pointer moved in the four cycles
+  // before it and moves again in its cycle or the four after, so that a pause of nine
+  // cycles or more is never recorded. live is high for the two cycles after a move.
+  localparam logic [2:0] UNDERFLOW_WAIT = 3'd5;
+
+  logic [LANES-1:0] live_before;
+  logic [LANES-1:0] live_earlier;
+  logic [LANES-1:0] underflow_held;
+  logic [LANES-1:0] underflow_moved;
+  logic [2:0]       underflow_age;
+  logic             error_unaligned;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      overflow_record <= '0;
+      underflow_record <= '0;
+      live_before <= '0;
+      live_earlier <= '0;
+      underflow_held <= '0;
+      underflow_moved <= '0;
+      underflow_age <= '0;
+      error_unaligned <= 1'b0;
+    end else begin
+      overflow_record <= eb_overflow;
+      underflow_record <= '0;
+      live_before <= live;
+      live_earlier <= live_before;
+      if (|eb_underflow) begin
+        underflow_held <= eb_underflow & (live | live_before | live_earlier);
+        underflow_moved <= '0;
+        underflow_age <= 3'd1;
+      end else if (underflow_age != 3'd0) begin
+        if (underflow_age >= 3'd2) begin
+          underflow_moved <= underflow_moved | live;
+        end
+        if (underflow_age == UNDERFLOW_WAIT) begin
+          underflow_record <= underflow_held & (underflow_moved | live);
+          underflow_age <= 3'd0;
+        end else begin
+          underflow_age <= underflow_age + 3'd1;
+        end
+      end
+      if ((|eb_overflow) || (|eb_underflow)) begin
+        error_unaligned <= !rxb_aligned;
+      end
+    end
+  end
+
+  // Ask for a retrain on an error outside a deskewed stream, which the framer does not see
+  assign buffer_retrain = ((|overflow_record) || (|underflow_record)) && error_unaligned;
+
 endmodule
diff -ruN a/rtl/tile_registers.sv b/rtl/tile_registers.sv
--- a/rtl/tile_registers.sv
+++ b/rtl/tile_registers.sv
@@ -27,11 +27,15 @@
   input  logic        replay_started,
   input  logic        rx_overflow,
   input  logic        rx_framing_error,
+  input  logic [LANES-1:0] overflow_record,
+  input  logic [LANES-1:0] underflow_record,
 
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
+      overflow_status <= (overflow_status & ~(status_clear ? access_data[3:0] : 4'd0)) | overflow_record;
+      underflow_status <= (underflow_status & ~(status_clear ? access_data[7:4] : 4'd0)) | underflow_record;
+    end
+  end
+
   // Decode reads
   always_comb begin
     read_data = '0;
@@ -108,13 +152,16 @@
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
 
   // Register the response
+  // A write answers with its own data, and a refused watermark write with the value that the
+  // register keeps, which is never 0, so that you can tell it from a tile in reset.
   always_ff @(posedge clk) begin
     if (reset) begin
       response_valid <= 1'b0;
@@ -123,8 +170,8 @@
     end else begin
       response_valid <= access_valid;
       if (access_valid) begin
-        response_data <= read_data;
-        response_error <= read_error;
+        response_data <= (access_write && !watermark_refused) ? access_data : read_data;
+        response_error <= read_error || watermark_refused;
       end
     end
   end
