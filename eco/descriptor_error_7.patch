diff --git a/rtl/sge_top.sv b/rtl/sge_top.sv
index 34284fd..6c85664 100644
--- a/rtl/sge_top.sv
+++ b/rtl/sge_top.sv
@@ -80,6 +80,7 @@ module sge_top
   logic [TAG_BITS-1:0]                 error_tag;
   logic [WQ_COUNT_BITS-1:0]            error_count;
   logic                                error_room;
+  logic [3:0]                          slice_failed;
 
   logic [SCAN_CHAINS-1:0]              top_scan_out;
   logic [4:0][SCAN_CHAINS-1:0]         partition_scan_in;
@@ -306,7 +307,8 @@ module sge_top
     .error_slot  (error_slot),
     .error_batch (error_batch),
     .error_tag   (error_tag),
-    .error_count (error_count)
+    .error_count (error_count),
+    .slice_failed (slice_failed)
   );
 
   // Merge completions
@@ -332,6 +334,7 @@ module sge_top
     .error_room   (error_room),
     .tag_error    (st_tag_error),
     .credit_error (st_credit_error),
+    .slice_failed (slice_failed),
     .cpl_valid    (cpl_valid),
     .cpl_ready    (cpl_ready),
     .cpl_data     (cpl_data)
diff --git a/rtl/sge_top_complete.sv b/rtl/sge_top_complete.sv
index 246be62..4a4703c 100644
--- a/rtl/sge_top_complete.sv
+++ b/rtl/sge_top_complete.sv
@@ -24,6 +24,7 @@ module sge_top_complete
   output logic                          error_room,
   input  logic [3:0]                    tag_error,
   input  logic [3:0]                    credit_error,
+  output logic [3:0]                    slice_failed,
   output logic                          cpl_valid,
   input  logic                          cpl_ready,
   output logic [63:0]                   cpl_data
@@ -152,6 +153,7 @@ module sge_top_complete
   end
 
   assign pending = status_q & ~sent_q;
+  assign slice_failed = status_q[3:0] | status_q[7:4];
 
   always_comb begin
     pending_index = 3'd0;
diff --git a/rtl/sge_top_decode.sv b/rtl/sge_top_decode.sv
index 062552a..3dd0818 100644
--- a/rtl/sge_top_decode.sv
+++ b/rtl/sge_top_decode.sv
@@ -31,7 +31,8 @@ module sge_top_decode
   output logic [SLOT_BITS-1:0]          error_slot,
   output logic [BATCH_BITS-1:0]         error_batch,
   output logic [TAG_BITS-1:0]           error_tag,
-  output logic [WQ_COUNT_BITS-1:0]      error_count
+  output logic [WQ_COUNT_BITS-1:0]      error_count,
+  input  logic [3:0]                    slice_failed
 );
 
   // Stored descriptor: kind, slice, slot, batch, base, tag, count
@@ -244,6 +245,9 @@ module sge_top_decode
     else if ((is_open | is_base) & batch_open) begin
       code = 4'd6;
     end
+    else if ((is_fill | is_gather) & slice_failed[slice]) begin
+      code = 4'd7;
+    end
     else begin
       code = 4'd0;
     end
