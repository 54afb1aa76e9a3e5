diff -ruN a/rtl/config_sync.sv b/rtl/config_sync.sv
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -37,6 +37,7 @@
     output logic [1:0]       ring_status_fifo_overflow,
     output logic [1:0]       ring_status_overlap,
     output logic [1:0]       ring_status_dropped,
+    output logic [1:0]       ring_status_overload,
 
     // Captured configuration and apply sequence, in core_clk
     output logic             core_cfg_zero_span,
@@ -56,7 +57,8 @@
     input  logic [LANES-1:0] core_clearing,
     input  logic [LANES-1:0] core_st_fifo_overflow,
     input  logic [LANES-1:0] core_st_overlap,
-    input  logic [LANES-1:0] core_st_dropped
+    input  logic [LANES-1:0] core_st_dropped,
+    input  logic [LANES-1:0] core_st_overload
 );
 
     // =========================================================================
@@ -286,6 +288,7 @@
     logic [LANES-1:0] core_fifo_overflow;
     logic [LANES-1:0] core_overlap;
     logic [LANES-1:0] core_dropped;
+    logic [LANES-1:0] core_overload;
 
     always_ff @(posedge core_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
@@ -293,11 +296,13 @@
             core_fifo_overflow <= '0;
             core_overlap       <= '0;
             core_dropped       <= '0;
+            core_overload      <= '0;
         end else begin
             core_readout_busy  <= core_state == STATE_HOLD && !core_abort && !(&core_flushed);
             core_fifo_overflow <= core_st_fifo_overflow;
             core_overlap       <= core_st_overlap;
             core_dropped       <= core_st_dropped;
+            core_overload      <= core_st_overload;
         end
     end
 
@@ -337,10 +342,18 @@
                 .d     (core_dropped[lane]),
                 .q     (ring_status_dropped[lane])
             );
+
+            bit_sync u_overload_sync (
+                .clk   (ring_clk),
+                .rst_n (ring_rst_n),
+                .d     (core_overload[lane]),
+                .q     (ring_status_overload[lane])
+            );
         end else begin : g_absent
             assign ring_status_fifo_overflow[lane] = 1'b0;
             assign ring_status_overlap[lane]       = 1'b0;
             assign ring_status_dropped[lane]       = 1'b0;
+            assign ring_status_overload[lane]      = 1'b0;
         end
     end
 
diff -ruN a/rtl/det_lane.sv b/rtl/det_lane.sv
--- a/rtl/det_lane.sv
+++ b/rtl/det_lane.sv
@@ -35,6 +35,7 @@
     output logic        st_fifo_overflow,
     output logic        st_overlap,
     output logic        st_dropped,
+    output logic        st_overload,
 
     // Readout
     output logic        rd_valid,
@@ -81,6 +82,7 @@
     logic        lane_started;
     logic        dec_in_flight;
     logic        dropped_event;
+    logic        overload_event;
     logic        dwell_overlap_event;
     logic        readout_pending;
     logic [7:0]  rec_bin;
@@ -112,6 +114,7 @@
         .busy            (dec_busy),
         .in_flight       (dec_in_flight),
         .dropped_event   (dropped_event),
+        .overload_event  (overload_event),
         .overlap_event   (dwell_overlap_event),
         .rec_valid       (rec_valid),
         .rec_bin         (rec_bin),
@@ -221,10 +224,12 @@
             st_fifo_overflow <= 1'b0;
             st_overlap       <= 1'b0;
             st_dropped       <= 1'b0;
+            st_overload      <= 1'b0;
         end else begin
             st_fifo_overflow <= (st_fifo_overflow & ~clear_start) | overflow_event;
             st_overlap       <= (st_overlap & ~clear_start) | dwell_overlap_event | record_overlap_event;
             st_dropped       <= (st_dropped & ~clear_start) | dropped_event;
+            st_overload      <= (st_overload & ~clear_start) | overload_event;
         end
     end
 
diff -ruN a/rtl/gimpo_det.sv b/rtl/gimpo_det.sv
--- a/rtl/gimpo_det.sv
+++ b/rtl/gimpo_det.sv
@@ -90,6 +90,7 @@
     logic [1:0]  ring_status_fifo_overflow;
     logic [1:0]  ring_status_overlap;
     logic [1:0]  ring_status_dropped;
+    logic [1:0]  ring_status_overload;
     logic        core_acknowledge;
     logic        core_config_request;
 
@@ -117,7 +118,8 @@
         .status_core_configured (ring_status_core_configured),
         .status_fifo_overflow   (ring_status_fifo_overflow),
         .status_overlap         (ring_status_overlap),
-        .status_dropped         (ring_status_dropped)
+        .status_dropped         (ring_status_dropped),
+        .status_overload        (ring_status_overload)
     );
 
     // =========================================================================
@@ -142,6 +144,7 @@
     logic [LANES-1:0] lane_fifo_overflow;
     logic [LANES-1:0] lane_overlap;
     logic [LANES-1:0] lane_dropped;
+    logic [LANES-1:0] lane_overload;
 
     config_sync #(
         .LANES (LANES)
@@ -169,6 +172,7 @@
         .ring_status_fifo_overflow   (ring_status_fifo_overflow),
         .ring_status_overlap         (ring_status_overlap),
         .ring_status_dropped         (ring_status_dropped),
+        .ring_status_overload        (ring_status_overload),
         .core_cfg_zero_span          (core_cfg_zero_span),
         .core_cfg_lane_enable        (core_cfg_lane_enable),
         .core_cfg_det_enable         (core_cfg_det_enable),
@@ -186,7 +190,8 @@
         .core_clearing               (lane_clearing),
         .core_st_fifo_overflow       (lane_fifo_overflow),
         .core_st_overlap             (lane_overlap),
-        .core_st_dropped             (lane_dropped)
+        .core_st_dropped             (lane_dropped),
+        .core_st_overload            (lane_overload)
     );
 
     // =========================================================================
@@ -225,6 +230,7 @@
             .st_fifo_overflow (lane_fifo_overflow[i]),
             .st_overlap       (lane_overlap[i]),
             .st_dropped       (lane_dropped[i]),
+            .st_overload      (lane_overload[i]),
             .rd_valid         (lane_rd_valid[i]),
             .rd_word          (lane_rd_word[64*i +: 64]),
             .rd_bin           (lane_rd_bin[8*i +: 8]),
diff -ruN a/rtl/lane_decimator.sv b/rtl/lane_decimator.sv
--- a/rtl/lane_decimator.sv
+++ b/rtl/lane_decimator.sv
@@ -33,6 +33,7 @@
     output logic        busy,
     output logic        in_flight,
     output logic        dropped_event,
+    output logic        overload_event,
     output logic        overlap_event,
 
     // Record
@@ -99,6 +100,10 @@
 
     assign dropped_event = sample_valid & cfg_lane_enable & ~accept;
 
+    // Version 1.1: a taken sample at full scale (all 18 bits set) means that
+    // the front end has clipped
+    assign overload_event = accept & (&sample_value);
+
     // -------------------------------------------------------------------------
     // Position and coefficient select
     // -------------------------------------------------------------------------
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -34,7 +34,8 @@
     input  logic        status_core_configured,
     input  logic [1:0]  status_fifo_overflow,
     input  logic [1:0]  status_overlap,
-    input  logic [1:0]  status_dropped
+    input  logic [1:0]  status_dropped,
+    input  logic [1:0]  status_overload
 );
 
     localparam logic [5:0]  NODE_ID = 6'h01;
@@ -53,7 +54,8 @@
     localparam logic [7:0]  ADDRESS_APPLY       = 8'h08;
     localparam logic [7:0]  ADDRESS_STATUS      = 8'h09;
 
-    localparam logic [31:0] ID_VALUE = 32'h4744_0100;
+    // Version 1.1
+    localparam logic [31:0] ID_VALUE = 32'h4744_0101;
 
     // -------------------------------------------------------------------------
     // Core synchronizers
@@ -101,7 +103,8 @@
     logic [31:0] status_value;
     logic [31:0] read_value;
 
-    assign status_value = {22'd0,
+    assign status_value = {20'd0,
+                           status_overload,
                            status_dropped,
                            status_overlap,
                            status_fifo_overflow,
