diff -ru a/tb/pfs_tb.sv b/tb/pfs_tb.sv
--- a/tb/pfs_tb.sv
+++ b/tb/pfs_tb.sv
@@ -2497,7 +2497,10 @@
 
     task automatic run_hrst();
         int written;
+        longint count;
+        realtime taken;
         logic [15:0] data[$];
+        logic [15:0] words[$];
         bit [2*CHANNELS-1:0] reached;
 
         // an idle block stays idle through a host domain reset
@@ -2545,6 +2548,31 @@
         wait_profiles(2);
         if (epoch.models.size() != 2 || epoch.spectrum_count() < watch_load) fail("phase model committed after hrst_n never loaded");
 
+        // a commit whose last word is taken 3.3 sclk cycles before hrst_n falls takes effect, and the status
+        // packet after the reset shows its phase model waiting
+        phase_name = "commit against hrst";
+        write_configuration(random_model(), registers[12'h010], registers[12'h011], 8);
+        count = counter_now() + 30;
+        words = '{16'h2001, 16'(count), 16'(count >> 16), 16'(count >> 32)};
+        send_packet(words);
+        taken = $realtime - DRIVE_DELAY_NS;
+        epoch.models.push_back(model_from_registers(count));
+        #(taken + 3.3 * sclk_period_ns - $realtime);
+        hrst_n = 1'b0;
+        hrst_counter_low = counter_now();
+        last_rejected = -1;
+        last_bad = -1;
+        reason_expected = -1;
+        repeat (3) @(posedge hclk);
+        @(negedge hclk);
+        hrst_n = 1'b1;
+        hrst_counter_high = counter_now();
+        check_status(0, 1, 1, 1);
+        phase_name = "after hrst";
+        while (counter_now() < count + 4) @(posedge sclk);
+        check_status(0, 1, 0, 1);
+        wait_profiles(1);
+
         // the first sub-integration after arming, aborted a few spectra in
         phase_name = "hrst first";
         pulse_srst(4);
