diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=gaps +period_ns=10.0",
       "+test=alternation +period_ns=10.0",
       "+test=commit +period_ns=10.0",
-      "+test=arm_count +period_ns=10.0",
+      "+test=arm_count +then=lost_request +period_ns=10.0",
       "+test=srst +period_ns=10.0",
       "+test=hrst +period_ns=10.0",
       "+test=backpressure +period_ns=10.0",
diff -ru a/model/pfs_model.py b/model/pfs_model.py
--- a/model/pfs_model.py
+++ b/model/pfs_model.py
@@ -327,12 +327,12 @@
     return packet
 
 
-def status_packet(counter, armed, running, waiting, valid, reason, rejected, bad_packets):
+def status_packet(counter, armed, running, waiting, valid, reason, rejected, bad_packets, lost=0):
     return [0x2 << 28,
             counter & MASK32,
             ((counter >> 32) & 0xFFFF) | (armed << 16) | (running << 17) | (waiting << 18) | (valid << 19)
             | ((reason & 0xF) << 20) | (min(rejected, 0xFF) << 24),
-            min(bad_packets, 0xFFFF)]
+            min(bad_packets, 0xFFFF) | ((lost & 1) << 16)]
 
 
 # inbound packets
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -556,6 +556,13 @@
         packet = model.status_packet((0x1234 << 32) | 0x89ABCDEF, 1, 0, 1, 1, 2, 300, 70000)
         self.assertEqual(packet, [0x20000000, 0x89ABCDEF, 0xFF2D1234, 0xFFFF])
 
+        # lost-request flag, alone and beside a saturated bad-packet count
+        flagged = model.status_packet(0, 0, 0, 0, 0, 0, 0, 0, lost=1)
+        self.assertEqual(flagged, [0x20000000, 0, 0, 0x10000])
+        flagged = model.status_packet(5, 0, 1, 0, 1, 1, 3, 70000, lost=1)
+        self.assertEqual(flagged[3], 0x1FFFF)
+        self.assertEqual(model.status_packet(5, 0, 1, 0, 1, 1, 3, 70000)[3], 0xFFFF)
+
     def test_inbound(self):
         self.assertEqual(model.write_packet(0x004, model.register_words(0x0123456789ABCDEF, 4)),
                          [0x1004, 0xCDEF, 0x89AB, 0x4567, 0x0123])
diff -ru a/tb/pfs_tb.sv b/tb/pfs_tb.sv
--- a/tb/pfs_tb.sv
+++ b/tb/pfs_tb.sv
@@ -623,6 +623,9 @@
     int  last_rejected = -1;
     int  last_bad = -1;
     int  bad_since_status = 0;
+    bit  lost_expected = 1'b0;
+    int  status_lost = 0;
+    int  lost_reports = 0;
 
     function automatic longint counter_now();
         return epoch.spectrum_count();
@@ -666,6 +669,18 @@
         wait_for_status(answers + 1);
     endtask
 
+    // a request that finds 15 unanswered ones is lost if all of them wait in the sample domain. That is known
+    // only in the middle of a profile packet, where none can be taken and the trailer is still far off.
+    function automatic void lose_status_request();
+        if (packet_words.size() < 64 || packet_words.size() > PROFILE_WORDS - 64 || packet_words[0][31:28] != 4'h1) begin
+            fail($sformatf("bench set-up: a status request meets %0d unanswered ones outside a profile packet",
+                           status_requests.size()));
+        end
+        status_lost++;
+        lost_expected = 1'b1;
+        note("status request lost, 15 waiting");
+    endfunction
+
     task automatic wait_for_status(input int answers);
         int waited;
         waited = 0;
@@ -752,6 +767,7 @@
             end
             if (monitor_armed) hrst_since_profile = 1'b1;
             status_requests.delete();
+            lost_expected = 1'b0;
             status_kept_for_cut = 1'b0;
             srst_hit_packet = 1'b0;
         end else if (monitor_armed) begin
@@ -793,6 +809,7 @@
         pps_zero_expected = 1'b0;
         srst_assert_time = $realtime;
         srst_cut_words = packet_words.size();
+        lost_expected = 1'b0;
         if (packet_words.size() > 0) srst_hit_packet = 1'b1;
 
         // every status request whose packet is not leaving is dropped
@@ -828,6 +845,9 @@
                     if (inbound_words[0][15:12] == 4'h3 && inbound_words.size() == 1 && srst_n !== 1'b1) begin
                         status_dropped++;
                         note("status request taken after srst_n fell, dropped");
+                    end else if (inbound_words[0][15:12] == 4'h3 && inbound_words.size() == 1
+                                 && status_requests.size() >= 15) begin
+                        lose_status_request();
                     end else if (inbound_words[0][15:12] == 4'h3 && inbound_words.size() == 1) begin
                         status_request_t request;
                         request.counter_low = counter_now();
@@ -928,6 +948,7 @@
         int reason;
         int rejected;
         int bad;
+        logic lost;
         status_request_t request;
         bit kept;
         if (cut) return;
@@ -976,8 +997,9 @@
         reason = packet_words[2][23:20];
         rejected = packet_words[2][31:24];
         bad = packet_words[3][15:0];
-        note($sformatf("status: counter %0d armed %0d running %0d waiting %0d valid %0d reason %0d rejected %0d bad %0d",
-                       counter, armed, running, waiting, valid, reason, rejected, bad));
+        lost = packet_words[3][16];
+        note($sformatf("status: counter %0d armed %0d running %0d waiting %0d valid %0d reason %0d rejected %0d bad %0d lost %0d",
+                       counter, armed, running, waiting, valid, reason, rejected, bad, lost));
         if (counter < request.counter_low - 4 || counter > counter_now() + 2) begin
             fail($sformatf("status spectrum counter %0d outside %0d to %0d", counter, request.counter_low - 4,
                            counter_now() + 2));
@@ -1003,6 +1025,10 @@
             if (expected > 65535) expected = 65535;
             if (bad != expected) fail($sformatf("status bad packets %0d, expected %0d", bad, expected));
         end
+        if (lost !== lost_expected) fail($sformatf("status lost-request flag %0d, expected %0d", lost, lost_expected));
+        if (packet_words[3][31:17] !== '0) fail($sformatf("status word 3 is %08h, with bits above 16 set", packet_words[3]));
+        if (lost_expected) lost_reports++;
+        lost_expected = 1'b0;
         last_rejected = rejected;
         last_bad = bad;
         rejects_since_status = 0;
@@ -2716,6 +2742,63 @@
         check_status(0, 0, 0, 0);
     endtask
 
+    // lost status requests
+    // a burst from word 1000 of a profile packet lands in the middle of its dump, where no request is taken
+    task automatic request_behind_dump(input int count, input int lost);
+        int lost_before;
+        lost_before = status_lost;
+        wait_packet_words(1000);
+        request_status_burst(count);
+        if (status_lost != lost_before + lost) begin
+            fail($sformatf("bench set-up: %0d of %0d status requests lost behind the dump, meant %0d",
+                           status_lost - lost_before, count, lost));
+        end
+    endtask
+
+    task automatic run_lost_request();
+        int answers;
+        int reports;
+        standard_start(16, 0, 4'b0101, 9);
+
+        // fifteen can wait
+        phase_name = "fifteen behind a dump";
+        answers = status_answers;
+        request_behind_dump(15, 0);
+        wait_for_status(answers + 15);
+
+        // the flag goes out in the first answer after the trailer, and the second one is clear
+        phase_name = "two lost behind a dump";
+        answers = status_answers;
+        reports = lost_reports;
+        request_behind_dump(17, 2);
+        wait_for_status(answers + 15);
+        if (lost_reports != reports + 1) fail("bench set-up: no status packet reported the lost requests");
+
+        // srst_n in the same dump clears the flag with the waiting requests
+        phase_name = "lost, then srst";
+        request_behind_dump(16, 1);
+        repeat (50) @(posedge hclk);
+        pulse_srst(4);
+        wait_packet_words_gone();
+        check_status(0, 0, 0, 0);
+        arm(0);
+
+        // and so does hrst_n, whose status request in the first cycle after it must find the flag clear
+        phase_name = "lost, then hrst";
+        request_behind_dump(16, 1);
+        repeat (50) @(posedge hclk);
+        pulse_hrst(3);
+        if (cut_packets == 0) fail("bench set-up: hrst_n did not cut the profile packet");
+
+        // a loss after the reset is reported again
+        phase_name = "lost after hrst";
+        answers = status_answers;
+        reports = lost_reports;
+        request_behind_dump(16, 1);
+        wait_for_status(answers + 15);
+        if (lost_reports != reports + 1) fail("bench set-up: no status packet reported the lost request");
+    endtask
+
     // clamp flags
     // constant samples put nearly all power into slot 0, or into slot C - 1 when turned. With DET_SHIFT 0 every
     // large pattern saturates the detector there, and a word then clamps in the fold at its 257th update,
@@ -3062,6 +3145,7 @@
             "zero_saturation": run_zero_saturation();
             "fold_bounds": run_fold_bounds();
             "clamp": run_clamp();
+            "lost_request": run_lost_request();
             default: fail($sformatf("unknown test %s", name));
         endcase
     endtask
