diff -ruN a/rtl/pfs.sv b/rtl/pfs.sv
--- a/rtl/pfs.sv
+++ b/rtl/pfs.sv
@@ -270,6 +270,7 @@
     logic [23:0]             d_q;
     logic [23:0]             d_u;
     logic [23:0]             d_v;
+    logic [3:0]              d_clamp;
     logic                    d_first_slot;
     logic                    d_last_slot;
     logic [2:0]              d_tag;
@@ -292,6 +293,7 @@
         .d_q         (d_q),
         .d_u         (d_u),
         .d_v         (d_v),
+        .d_clamp     (d_clamp),
         .d_first_slot(d_first_slot),
         .d_last_slot (d_last_slot),
         .d_tag       (d_tag)
@@ -358,6 +360,7 @@
         .d_q            (d_q),
         .d_u            (d_u),
         .d_v            (d_v),
+        .d_clamp        (d_clamp),
         .d_first_slot   (d_first_slot),
         .d_last_slot    (d_last_slot),
         .d_tag          (d_tag),
diff -ruN a/rtl/pfs_detect.sv b/rtl/pfs_detect.sv
--- a/rtl/pfs_detect.sv
+++ b/rtl/pfs_detect.sv
@@ -18,6 +18,7 @@
     output logic [23:0]                     d_q,
     output logic [23:0]                     d_u,
     output logic [23:0]                     d_v,
+    output logic [3:0]                      d_clamp,
     output logic                            d_first_slot,
     output logic                            d_last_slot,
     output logic [2:0]                      d_tag
@@ -174,6 +175,12 @@
         end
     endfunction
 
+    function automatic logic clamps(input logic signed [33:0] value, input logic [4:0] shift);
+        logic signed [33:0] shifted;
+        shifted = value >>> shift;
+        return shifted > 34'sd8388607 || shifted < -34'sd8388608;
+    endfunction
+
     assign slot_next = stokes_first ? '0 : d_slot + 1'b1;
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -201,6 +208,8 @@
         d_q <= scale(stokes_q, det_shift);
         d_u <= scale(stokes_u, det_shift);
         d_v <= scale(stokes_v, det_shift);
+        d_clamp <= {clamps(stokes_v, det_shift), clamps(stokes_u, det_shift), clamps(stokes_q, det_shift),
+                    clamps(stokes_i, det_shift)};
     end
 
 endmodule
diff -ruN a/rtl/pfs_fold.sv b/rtl/pfs_fold.sv
--- a/rtl/pfs_fold.sv
+++ b/rtl/pfs_fold.sv
@@ -14,6 +14,7 @@
     input  logic [23:0]             d_q,
     input  logic [23:0]             d_u,
     input  logic [23:0]             d_v,
+    input  logic [3:0]              d_clamp,
     input  logic                    d_first_slot,
     input  logic                    d_last_slot,
     input  logic [2:0]              d_tag,
@@ -110,6 +111,11 @@
     logic [31:0]  zero_count;
     logic [15:0]  status_count_high;
 
+    logic         fold_start;
+    logic [3:0]   lane_clamped;
+    logic [3:0]   fold_clamped;
+    logic [3:0]   det_clamped;
+
     // parity
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -249,10 +255,26 @@
             .stokes       (e0_stokes[24*lane +: 24]),
             .clear_enable (fold_state == FOLD_CLEAR),
             .clear_address(timer),
-            .read_data    (lane_data[lane])
+            .read_data    (lane_data[lane]),
+            .clamped      (lane_clamped[lane])
         );
     end
 
+    // clamp flags of the sub-integration
+    // the flags are cleared as the first vector of a sub-integration arrives, and take that vector's own
+    // detector clamps, so that nothing folded before the start reaches its header
+    assign fold_start = fold_state == FOLD_IDLE && d_valid && d_first_slot && d_tag[1];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            fold_clamped <= '0;
+            det_clamped <= '0;
+        end else begin
+            fold_clamped <= (fold_start ? 4'd0 : fold_clamped) | lane_clamped;
+            det_clamped <= (fold_start ? 4'd0 : det_clamped) | (fold_vector ? d_clamp : 4'd0);
+        end
+    end
+
     // packet writer
     assign credit = (in_flight < wr_free) && !hclear_s;
     assign direct_issue = credit && (write_state == WRITE_STATUS || write_state == WRITE_HEADER
@@ -348,7 +370,7 @@
                 3'd0: direct_word = {4'h1, 4'h0, hdr_number};
                 3'd1: direct_word = hdr_first_count[31:0];
                 3'd2: direct_word = {3'd0, hdr_det_shift, hdr_fft_shift, hdr_first_count[47:32]};
-                3'd3: direct_word = {8'd0, hdr_folded};
+                3'd3: direct_word = {det_clamped, fold_clamped, hdr_folded};
                 3'd4: direct_word = hdr_skipped;
                 3'd5: direct_word = alt_count;
                 default: direct_word = zero_count;
diff -ruN a/rtl/pfs_fold_lane.sv b/rtl/pfs_fold_lane.sv
--- a/rtl/pfs_fold_lane.sv
+++ b/rtl/pfs_fold_lane.sv
@@ -8,7 +8,8 @@
     input  logic [23:0] stokes,
     input  logic        clear_enable,
     input  logic [8:0]  clear_address,
-    output logic [31:0] read_data
+    output logic [31:0] read_data,
+    output logic        clamped
 );
 
     logic        valid1;
@@ -62,6 +63,8 @@
     assign wide_sum = {read_data[31], read_data} + {{9{stokes1[23]}}, stokes1};
     assign saturated_sum = (wide_sum[32] != wide_sum[31]) ? {wide_sum[32], {31{~wide_sum[32]}}} : wide_sum[31:0];
 
+    assign clamped = fold2 & (wide_sum[32] != wide_sum[31]);
+
     always_ff @(posedge clk) begin
         address3 <= clear_enable ? {1'b0, clear_address} : address2;
         sum3 <= fold2 ? saturated_sum : 32'd0;
