--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -16,6 +16,8 @@
 
     // Ring registers and request, held while the apply is pending
     input  logic             ring_request,
+    input  logic             ring_clear_request,
+    input  logic [7:0]       ring_clear_mask,
     input  logic             ring_zero_span,
     input  logic [1:0]       ring_lane_enable,
     input  logic [3:0]       ring_det_enable,
@@ -53,6 +55,8 @@
     output logic             core_configured,
     output logic             core_apply_hold,
     output logic             core_clear_start,
+    output logic             core_status_clear,
+    output logic [7:0]       core_status_clear_mask,
     input  logic [LANES-1:0] core_flushed,
     input  logic [LANES-1:0] core_clearing,
     input  logic [LANES-1:0] core_st_fifo_overflow,
@@ -280,6 +284,33 @@
     end
 
     // =========================================================================
+    // Status clear from the ring
+    // =========================================================================
+
+    // The request's rising edge gives a one-cycle pulse. The mask is held
+    // data, stable from before the request until the next STATUS write.
+    logic clear_request_sync;
+    logic clear_request_seen;
+
+    bit_sync u_clear_sync (
+        .clk   (core_clk),
+        .rst_n (core_rst_n),
+        .d     (ring_clear_request),
+        .q     (clear_request_sync)
+    );
+
+    always_ff @(posedge core_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            clear_request_seen <= 1'b0;
+        end else begin
+            clear_request_seen <= clear_request_sync;
+        end
+    end
+
+    assign core_status_clear      = clear_request_sync && !clear_request_seen;
+    assign core_status_clear_mask = ring_clear_mask;
+
+    // =========================================================================
     // Status towards the ring
     // =========================================================================
 
--- a/rtl/det_lane.sv
+++ b/rtl/det_lane.sv
@@ -28,6 +28,8 @@
     input  logic        configured,
     input  logic        apply_hold,
     input  logic        clear_start,
+    input  logic        status_clear,
+    input  logic [3:0]  status_clear_mask,
     output logic        flushed,
     output logic        clearing,
 
@@ -226,10 +228,14 @@
             st_dropped       <= 1'b0;
             st_overload      <= 1'b0;
         end else begin
-            st_fifo_overflow <= (st_fifo_overflow & ~clear_start) | overflow_event;
-            st_overlap       <= (st_overlap & ~clear_start) | dwell_overlap_event | record_overlap_event;
-            st_dropped       <= (st_dropped & ~clear_start) | dropped_event;
-            st_overload      <= (st_overload & ~clear_start) | overload_event;
+            st_fifo_overflow <= (st_fifo_overflow & ~clear_start & ~(status_clear & status_clear_mask[0]))
+                              | overflow_event;
+            st_overlap       <= (st_overlap & ~clear_start & ~(status_clear & status_clear_mask[1]))
+                              | dwell_overlap_event | record_overlap_event;
+            st_dropped       <= (st_dropped & ~clear_start & ~(status_clear & status_clear_mask[2]))
+                              | dropped_event;
+            st_overload      <= (st_overload & ~clear_start & ~(status_clear & status_clear_mask[3]))
+                              | overload_event;
         end
     end
 
--- a/rtl/gimpo_det.sv
+++ b/rtl/gimpo_det.sv
@@ -93,6 +93,8 @@
     logic [1:0]  ring_status_overload;
     logic        core_acknowledge;
     logic        core_config_request;
+    logic        ring_clear_request;
+    logic [7:0]  ring_clear_mask;
 
     ring_node u_ring (
         .clk                    (ring_clk),
@@ -119,7 +121,9 @@
         .status_fifo_overflow   (ring_status_fifo_overflow),
         .status_overlap         (ring_status_overlap),
         .status_dropped         (ring_status_dropped),
-        .status_overload        (ring_status_overload)
+        .status_overload        (ring_status_overload),
+        .clear_request          (ring_clear_request),
+        .clear_mask             (ring_clear_mask)
     );
 
     // =========================================================================
@@ -139,6 +143,8 @@
     logic             core_configured;
     logic             core_apply_hold;
     logic             core_clear_start;
+    logic             core_status_clear;
+    logic [7:0]       core_status_clear_mask;
     logic [LANES-1:0] lane_flushed;
     logic [LANES-1:0] lane_clearing;
     logic [LANES-1:0] lane_fifo_overflow;
@@ -155,6 +161,8 @@
         .ring_clk                    (ring_clk),
         .ring_rst_n                  (ring_reset_n),
         .ring_request                (ring_request),
+        .ring_clear_request          (ring_clear_request),
+        .ring_clear_mask             (ring_clear_mask),
         .ring_zero_span              (ring_zero_span),
         .ring_lane_enable            (ring_lane_enable),
         .ring_det_enable             (ring_det_enable),
@@ -186,6 +194,8 @@
         .core_configured             (core_configured),
         .core_apply_hold             (core_apply_hold),
         .core_clear_start            (core_clear_start),
+        .core_status_clear           (core_status_clear),
+        .core_status_clear_mask      (core_status_clear_mask),
         .core_flushed                (lane_flushed),
         .core_clearing               (lane_clearing),
         .core_st_fifo_overflow       (lane_fifo_overflow),
@@ -225,6 +235,9 @@
             .configured       (core_configured),
             .apply_hold       (core_apply_hold),
             .clear_start      (core_clear_start),
+            .status_clear     (core_status_clear),
+            .status_clear_mask ({core_status_clear_mask[6 + i], core_status_clear_mask[4 + i],
+                                 core_status_clear_mask[2 + i], core_status_clear_mask[i]}),
             .flushed          (lane_flushed[i]),
             .clearing         (lane_clearing[i]),
             .st_fifo_overflow (lane_fifo_overflow[i]),
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -35,7 +35,11 @@
     input  logic [1:0]  status_fifo_overflow,
     input  logic [1:0]  status_overlap,
     input  logic [1:0]  status_dropped,
-    input  logic [1:0]  status_overload
+    input  logic [1:0]  status_overload,
+
+    // Status clear towards the core
+    output logic        clear_request,
+    output logic [7:0]  clear_mask
 );
 
     localparam logic [5:0]  NODE_ID = 6'h01;
@@ -54,8 +58,8 @@
     localparam logic [7:0]  ADDRESS_APPLY       = 8'h08;
     localparam logic [7:0]  ADDRESS_STATUS      = 8'h09;
 
-    // Version 1.1
-    localparam logic [31:0] ID_VALUE = 32'h4744_0101;
+    // Version 1.2
+    localparam logic [31:0] ID_VALUE = 32'h4744_0102;
 
     // -------------------------------------------------------------------------
     // Core synchronizers
@@ -287,6 +291,31 @@
         end
     end
 
+    // -------------------------------------------------------------------------
+    // Core status clear
+    // -------------------------------------------------------------------------
+
+    // The mask has no reset, so that a ring reset during a clear cannot
+    // change it under the core. The request is high for one ring cycle and
+    // the next STATUS write is at least seven cycles later.
+    logic status_write;
+
+    assign status_write = commit && address == ADDRESS_STATUS;
+
+    always_ff @(posedge clk) begin
+        if (status_write) begin
+            clear_mask <= data_shift[11:4];
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clear_request <= 1'b0;
+        end else begin
+            clear_request <= status_write;
+        end
+    end
+
     // -------------------------------------------------------------------------
     // Apply request
     // -------------------------------------------------------------------------
