--- a/model/csx_model_check.sv
+++ b/model/csx_model_check.sv
@@ -247,6 +247,18 @@
                      fixed_point(0, 0, 268435456, 2), fixed_point(0, 0, 268435456, 2)};
     check("half right", model.leaves[1], expected_leaf);
 
+    // box only: the same curve with mode 0 gives the boxes and the frame word of mode 1
+    model.reset();
+    frame = model.process_curve(straight_curve(), 32'h11111111, 1'b1, 1'b0, 32'h0, 2'd3, 1'b1);
+    check("box only first frame", frame, 128'h0000000c_00000081_00000000_11111111);
+    frame = model.process_curve(split_curve(), 32'h33333333, 1'b0, 1'b0, 32'h0, 2'd3, 1'b1);
+    check("box only frame", frame, 128'h00000007_0001017f_00000014_33333333);
+    for (int k = 0; k < 8; k++)
+      check($sformatf("box only box %0d", k), model.records[k], split_boxes[k]);
+    frame = model.process_curve(straight_curve(), 32'h44444444, 1'b1, 1'b0, 32'h0, 2'd3, 1'b0);
+    check("box only cleared frame", frame, 128'h00000008_00000981_00000000_44444444);
+    check("box only cleared sphere", model.records[0], 128'h0101_fc00_0000_0800_0101_fc00_0000_0200);
+
     // slots wrap
     model.reset();
     frame = model.process_curve(straight_curve(), 32'h0, 1'b0, 1'b1, 32'h0, 2'd3);
--- a/model/csx_model_pkg.sv
+++ b/model/csx_model_pkg.sv
@@ -270,28 +270,31 @@
       record_count = 0;
     endfunction
 
-    // frame = model.process_curve(points, id, strand_start, mode, tol, max_depth) leaves the curve's
-    // records in records[0 : record_count-1] in slot order, with record_slots, leaves and depth beside them
+    // frame = model.process_curve(points, id, strand_start, mode, tol, max_depth, box_only) leaves the
+    // curve's records in records[0 : record_count-1] in slot order, with record_slots, leaves and depth beside them
     function logic [127:0] process_curve(input logic [511:0] points, input logic [31:0] id,
                                          input logic strand_start, input logic mode,
-                                         input logic [31:0] tol, input logic [1:0] max_depth);
+                                         input logic [31:0] tol, input logic [1:0] max_depth,
+                                         input logic box_only = 1'b0);
       logic [479:0] fixed;
       logic [7:0]   frame_exp;
       logic         special;
       logic [31:0]  largest_bend;
       logic [15:0]  base;
+      logic         issued_mode;
 
+      issued_mode = mode | box_only;
       fixed = convert_curve(points, frame_exp, special);
       largest_bend = second_difference(fixed);
       depth = choose_depth(largest_bend, tol_to_frame(tol, frame_exp), max_depth);
       base = strand_start ? 16'd0 : strand_index;
-      frame = frame_word(id, largest_bend, frame_exp, slot, base, depth, mode, strand_start, special);
+      frame = frame_word(id, largest_bend, frame_exp, slot, base, depth, issued_mode, strand_start, special);
 
       record_count = 1 << depth;
       for (int k = 0; k < record_count; k++) begin
         leaves[k] = leaf_segment(fixed, depth, k);
         record_slots[k] = slot + 8'(k);
-        records[k] = emit_record(leaves[k], mode, record_slots[k], base + 16'(k));
+        records[k] = emit_record(leaves[k], issued_mode, record_slots[k], base + 16'(k));
       end
 
       slot = slot + 8'(record_count);
--- a/rtl/csx.sv
+++ b/rtl/csx.sv
@@ -60,6 +60,7 @@
     logic        ctrl_valid;
     logic [31:0] tol;
     logic [1:0]  max_depth;
+    logic        box_only;
     logic        accepted;
     logic [1:0]  drain_count;
 
@@ -79,6 +80,7 @@
         .ctrl_valid    (ctrl_valid),
         .tol           (tol),
         .max_depth     (max_depth),
+        .box_only      (box_only),
         .count_curve   (accepted),
         .count_records (drain_count)
     );
@@ -154,6 +156,7 @@
         .advance          (advance),
         .tol              (tol),
         .max_depth        (max_depth),
+        .box_only         (box_only),
         .in_valid         (fixed_valid),
         .in_points        (fixed_points),
         .in_frame         (fixed_frame),
--- a/rtl/csx_issue.sv
+++ b/rtl/csx_issue.sv
@@ -4,6 +4,7 @@
     input  logic         advance,
     input  logic [31:0]  tol,
     input  logic [1:0]   max_depth,
+    input  logic         box_only,
     input  logic         in_valid,
     input  logic [479:0] in_points,
     input  logic [7:0]   in_frame,
@@ -178,7 +179,7 @@
             out_special <= s1_special;
             out_id <= s1_id;
             out_strand_start <= s1_strand_start;
-            out_mode <= s1_mode;
+            out_mode <= s1_mode | box_only;
         end
     end
 
--- a/rtl/csx_regs.sv
+++ b/rtl/csx_regs.sv
@@ -14,6 +14,7 @@
     output logic        ctrl_valid,
     output logic [31:0] tol,
     output logic [1:0]  max_depth,
+    output logic        box_only,
     input  logic        count_curve,
     input  logic [1:0]  count_records
 );
@@ -22,6 +23,7 @@
 
     // configuration side
     logic [1:0]  reg_max_depth;
+    logic        reg_box_only;
     logic [31:0] reg_tol;
     logic [31:0] curves_copy;
     logic [31:0] records_copy;
@@ -40,7 +42,7 @@
     logic        ctrl_start;
     logic        ctrl_done;
     logic        ctrl_drop;
-    logic [33:0] ctrl_held;
+    logic [34:0] ctrl_held;
 
     logic        count_req_sync;
     logic        count_ack;
@@ -66,7 +68,7 @@
     always_comb begin
         case (cfg_addr)
             8'h00: read_value = ID_VALUE;
-            8'h01: read_value = {30'd0, reg_max_depth};
+            8'h01: read_value = {29'd0, reg_box_only, reg_max_depth};
             8'h02: read_value = reg_tol;
             8'h03: read_value = {30'd0, pending | ~alive_sync, alive_sync};
             8'h04: read_value = curves_copy;
@@ -80,12 +82,14 @@
             cfg_ack <= 1'b0;
             cfg_rdata <= 32'd0;
             reg_max_depth <= 2'd3;
+            reg_box_only <= 1'b0;
             reg_tol <= 32'd0;
         end else if (access) begin
             cfg_ack <= 1'b1;
             cfg_rdata <= cfg_write ? 32'd0 : read_value;
             if (cfg_write && cfg_addr == 8'h01) begin
                 reg_max_depth <= cfg_wdata[1:0];
+                reg_box_only <= cfg_wdata[2];
             end
             if (cfg_write && cfg_addr == 8'h02) begin
                 reg_tol <= cfg_wdata;
@@ -155,7 +159,7 @@
 
     always_ff @(posedge clk_cfg) begin
         if (!rst_cfg && ctrl_start) begin
-            ctrl_held <= {reg_max_depth, reg_tol};
+            ctrl_held <= {reg_box_only, reg_max_depth, reg_tol};
         end
     end
 
@@ -173,6 +177,7 @@
             ctrl_valid <= 1'b0;
             tol <= 32'd0;
             max_depth <= 2'd3;
+            box_only <= 1'b0;
         end else begin
             core_alive <= 1'b1;
             if (ctrl_req_sync && !ctrl_ack) begin
@@ -180,6 +185,7 @@
                 ctrl_valid <= 1'b1;
                 tol <= ctrl_held[31:0];
                 max_depth <= ctrl_held[33:32];
+                box_only <= ctrl_held[34];
             end else if (!ctrl_req_sync && ctrl_ack) begin
                 ctrl_ack <= 1'b0;
             end
