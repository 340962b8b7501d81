--- a/rtl/pfs_fold.sv
+++ b/rtl/pfs_fold.sv
@@ -74,6 +74,9 @@
     logic         parity;
     logic [3:0]   status_waiting;
     logic         status_take;
+    logic         status_drop;
+    logic         status_word3;
+    logic         status_lost;
 
     logic         fold_window;
     logic         fold_vector;
@@ -295,6 +298,22 @@
         end
     end
 
+    // lost request flag
+    // a request that finds 15 waiting is lost; the flag goes out in word 3 of the next status packet
+    // and clears as that word is written, and a loss in that same cycle is kept for the packet after
+    assign status_drop = status_req_s && (&status_waiting);
+    assign status_word3 = direct_issue && write_state == WRITE_STATUS && word[1:0] == 2'd3;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            status_lost <= 1'b0;
+        end else if (hclear_s) begin
+            status_lost <= 1'b0;
+        end else begin
+            status_lost <= status_drop || (status_lost && !status_word3);
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             write_state <= WRITE_IDLE;
@@ -362,7 +381,7 @@
                 2'd1: direct_word = spec_count[31:0];
                 2'd2: direct_word = {reject_count, reject_reason, model_valid, model_pending, running, armed,
                                      status_count_high};
-                default: direct_word = 32'd0;
+                default: direct_word = {15'd0, status_lost, 16'd0};
             endcase
         end else if (write_state == WRITE_HEADER) begin
             direct_last = 1'b0;
