diff -ruN a/rtl/lane/sgc_lane.sv b/rtl/lane/sgc_lane.sv
--- a/rtl/lane/sgc_lane.sv	2026-12-24 01:42:36.593571196 +0000
+++ b/rtl/lane/sgc_lane.sv	2026-12-24 01:42:56.350607005 +0000
@@ -185,6 +185,8 @@
   logic [LANE_QUEUE-1:0][STEP_W-2:0]    ctx_last_line;
   logic                                 poison_abort_valid;
   logic [QUEUE_W-1:0]                   poison_abort_elem;
+  logic                                 poison_write_valid;
+  logic [QUEUE_W-1:0]                   poison_write_elem;
   logic                                 alloc_open;
   logic [QUEUE_W-1:0]                   alloc_elem;
   logic [SLOT_W:0]                      alloc_ptr;
@@ -321,6 +323,8 @@
     .alloc_ptr          (alloc_ptr),
     .poison_abort_valid (poison_abort_valid),
     .poison_abort_elem  (poison_abort_elem),
+    .poison_write_valid (poison_write_valid),
+    .poison_write_elem  (poison_write_elem),
     .staged_ptr         (staged_ptr),
     .staged_valid       (staged_valid),
     .staged_elem        (staged_elem),
@@ -419,6 +423,8 @@
     .ctx_entry      (ctx_entry),
     .staged_valid   (staged_valid),
     .staged_elem    (staged_elem),
+    .poison_valid   (poison_write_valid),
+    .poison_elem    (poison_write_elem),
     .beat_valid     (out_valid),
     .beat_present   (out_present),
     .beat_elem      (out_elem),
diff -ruN a/rtl/lane/sgc_stage.sv b/rtl/lane/sgc_stage.sv
--- a/rtl/lane/sgc_stage.sv	2026-12-24 01:42:36.593915752 +0000
+++ b/rtl/lane/sgc_stage.sv	2026-12-24 01:42:47.460919545 +0000
@@ -28,6 +28,8 @@
   // poisoned response
   output logic                         poison_abort_valid,
   output logic [QUEUE_W-1:0]           poison_abort_elem,
+  output logic                         poison_write_valid,
+  output logic [QUEUE_W-1:0]           poison_write_elem,
 
   // lines landed in source order
   output logic [SLOT_W:0]              staged_ptr,
@@ -97,13 +99,15 @@
   // ---------------------------------------------------------------------------
   // Staging write enable and poison abort
   // ---------------------------------------------------------------------------
-  // The poisoned-data revision changes these two terms, so that a poisoned
-  // beat is written and no longer aborts its element.
+  // A poisoned beat is written like any other and no longer aborts its
+  // element. The write generator records it for the element's end status.
   logic                     stage_write;
 
-  assign stage_write        = write_valid & ~write_poison;
-  assign poison_abort_valid = write_valid & write_poison;
+  assign stage_write        = write_valid;
+  assign poison_abort_valid = 1'b0;
   assign poison_abort_elem  = write_elem;
+  assign poison_write_valid = write_valid & write_poison;
+  assign poison_write_elem  = write_elem;
 
   // ---------------------------------------------------------------------------
   // Staging macros, 64 bits of a beat each, row = slot * 2 + beat
diff -ruN a/rtl/lane/sgc_wrgen.sv b/rtl/lane/sgc_wrgen.sv
--- a/rtl/lane/sgc_wrgen.sv	2026-12-24 01:42:36.594035186 +0000
+++ b/rtl/lane/sgc_wrgen.sv	2026-12-24 01:42:56.350176167 +0000
@@ -21,6 +21,10 @@
   input  logic                                staged_valid,
   input  logic [QUEUE_W-1:0]                  staged_elem,
 
+  // poisoned beats written into staging
+  input  logic                                poison_valid,
+  input  logic [QUEUE_W-1:0]                  poison_elem,
+
   // destination beats and element end markers from the rotator
   input  logic                                beat_valid,
   input  logic                                beat_present,
@@ -306,23 +310,28 @@
   // ---------------------------------------------------------------------------
   logic [LANE_QUEUE-1:0]    emitted;
   logic [LANE_QUEUE-1:0]    write_error;
+  logic [LANE_QUEUE-1:0]    poisoned;
   logic [QUEUE_W-1:0]       end_ptr;
   logic                     end_valid;
   logic                     order_clear;
 
   for (genvar e = 0; e < LANE_QUEUE; e++) begin : g_elem
     logic error_here;
+    logic poison_set;
 
     assign error_here = (ack_hit[0] & ack_err[0] & (ack_elem[0] == QUEUE_W'(e)))
                       | (ack_hit[1] & ack_err[1] & (ack_elem[1] == QUEUE_W'(e)));
+    assign poison_set = poison_valid & (poison_elem == QUEUE_W'(e));
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         emitted[e]     <= 1'b0;
         write_error[e] <= 1'b0;
+        poisoned[e]    <= 1'b0;
       end else if (end_valid & (end_ptr == QUEUE_W'(e))) begin
         emitted[e]     <= 1'b0;
         write_error[e] <= 1'b0;
+        poisoned[e]    <= 1'b0;
       end else begin
         if (beat_valid & beat_last_step & (beat_elem == QUEUE_W'(e))) begin
           emitted[e] <= 1'b1;
@@ -330,6 +339,9 @@
         if (error_here) begin
           write_error[e] <= 1'b1;
         end
+        if (poison_set) begin
+          poisoned[e] <= 1'b1;
+        end
       end
     end
   end
@@ -373,6 +385,8 @@
         ctl_end_entry <= ctx_entry[end_ptr];
         if (ctx_aborted[end_ptr]) begin
           ctl_end_status <= LST_POISON_READ;
+        end else if (poisoned[end_ptr]) begin
+          ctl_end_status <= LST_POISON_DATA;
         end else if (write_error[end_ptr]) begin
           ctl_end_status <= LST_WRITE_ERROR;
         end else begin
