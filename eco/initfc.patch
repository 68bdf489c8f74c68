diff -ruN a/rtl/dllp_transmitter.sv b/rtl/dllp_transmitter.sv
--- a/rtl/dllp_transmitter.sv
+++ b/rtl/dllp_transmitter.sv
@@ -39,6 +39,7 @@
   localparam int SOURCE_FC = 2;
 
   localparam int INITFC_TIMER_BITS = $clog2(INITFC_PERIOD);
+  localparam int INITFC_TAKEN_COUNT = 2;
   localparam int FC_OVERDUE_CYCLES = 24;
 
   logic [SOURCES-1:0] held_source;
@@ -85,6 +86,9 @@
   endfunction
 
   // Step through P, NP and Cpl, then repeat after the InitFC period
+  // The period runs from the cycle the framer takes a set's first DLLP, so a set
+  // held back behind the EIEOS and SDS of an L0 entry does not shorten the next
+  // interval. The restart value is the count an unhindered first DLLP sees.
   assign initfc_timer_done = (initfc_timer == INITFC_TIMER_BITS'(INITFC_PERIOD - 1));
   assign initfc_pending = initfc_request && (initfc_index != 2'd3);
 
@@ -98,7 +102,9 @@
       end else if ((initfc_index == 2'd3) && initfc_timer_done) begin
         initfc_index <= 2'd0;
       end
-      if ((initfc_index == 2'd3) && initfc_timer_done) begin
+      if (taken_source[SOURCE_INITFC] && (initfc_index == 2'd0)) begin
+        initfc_timer <= INITFC_TIMER_BITS'(INITFC_TAKEN_COUNT);
+      end else if ((initfc_index == 2'd3) && initfc_timer_done) begin
         initfc_timer <= '0;
       end else if (!initfc_timer_done) begin
         initfc_timer <= initfc_timer + 1'b1;
