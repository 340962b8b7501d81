diff -ruN a/tb/pfs_ref_pkg.sv b/tb/pfs_ref_pkg.sv
--- a/tb/pfs_ref_pkg.sv
+++ b/tb/pfs_ref_pkg.sv
@@ -187,6 +187,32 @@
         for (int s = 0; s < 4; s++) stokes[s] = saturate(value[s] >>> det_shift, 24);
     endfunction
 
+    // the side of the w-bit range that a value lies beyond: 1 above it, -1 below it, 0 inside
+    function automatic int clamp_side(input longint value, input int width);
+        if (value > (64'sd1 <<< (width - 1)) - 1) return 1;
+        if (value < -(64'sd1 <<< (width - 1))) return -1;
+        return 0;
+    endfunction
+
+    // sat_24 of each Stokes value after the shift, as clamp_side gives it
+    function automatic void detect_sides(input int xr, input int xi, input int yr, input int yi, input int det_shift,
+                                         output int sides[4]);
+        longint a;
+        longint b;
+        longint c;
+        longint d;
+        longint value[4];
+        a = xr;
+        b = xi;
+        c = yr;
+        d = yi;
+        value[0] = a * a + b * b + c * c + d * d;
+        value[1] = a * a + b * b - c * c - d * d;
+        value[2] = 2 * (a * c + b * d);
+        value[3] = 2 * (b * c - a * d);
+        for (int s = 0; s < 4; s++) sides[s] = clamp_side(value[s] >>> det_shift, 24);
+    endfunction
+
     // predictor
 
     function automatic predictor_t predictor_step(input predictor_t state);
diff -ruN a/tb/pfs_tb.sv b/tb/pfs_tb.sv
--- a/tb/pfs_tb.sv
+++ b/tb/pfs_tb.sv
@@ -23,6 +23,8 @@
     // of 512 sclk cycles and as much again, which is twice as many spectra at 8 channels
     localparam int HRST_START_SPECTRA = 1024 / (2 * CHANNELS);
 
+    localparam longint DETECTOR_HIGH = 64'sd8388607;
+
     typedef struct packed {
         longint              load;
         predictor_t          state;
@@ -264,8 +266,12 @@
     bit          constant_data = 1'b0;
     logic [15:0] constant_x = '0;
     logic [15:0] constant_y = '0;
+    bit          constant_tone = 1'b0;
     int          noise = 0;
     bit          pps_request = 1'b0;
+    longint      switch_pairs = -1;
+    logic [15:0] switch_x = '0;
+    logic [15:0] switch_y = '0;
     int          lose_y_request = 0;
     int          lose_x_request = 0;
     bit          force_pol_request = 1'b0;
@@ -285,6 +291,7 @@
         if (!constant_data) return 16'($urandom());
         i = pol ? constant_y[15:8] : constant_x[15:8];
         q = pol ? constant_y[7:0] : constant_x[7:0];
+        if (constant_tone) turn_sample(i, q, epoch.pair_x.size() % CHANNELS);
         if (noise > 0) begin
             i = i + 8'($urandom_range(2 * noise) - noise);
             q = q + 8'($urandom_range(2 * noise) - noise);
@@ -292,6 +299,19 @@
         return {i, q};
     endfunction
 
+    // pair n of a block turned by -2 pi n / C, which moves constant samples from slot 0 to slot C - 1, the
+    // last of the block
+    function automatic void turn_sample(inout logic [7:0] i, inout logic [7:0] q, input int n);
+        real angle;
+        longint turned_i;
+        longint turned_q;
+        angle = -2.0 * PI * n / CHANNELS;
+        turned_i = round_half_away(real'($signed(i)) * $cos(angle) - real'($signed(q)) * $sin(angle));
+        turned_q = round_half_away(real'($signed(i)) * $sin(angle) + real'($signed(q)) * $cos(angle));
+        i = 8'(saturate(turned_i, 8));
+        q = 8'(saturate(turned_q, 8));
+    endfunction
+
     logic        next_valid;
     logic        next_sample_pol;
     logic        next_pps;
@@ -309,6 +329,13 @@
                 pps_zero_expected = 1'b0;
                 note($sformatf("pps at cycle %0d, spectrum 0 is block %0d", cycle, epoch.zero_block));
             end
+
+            // constant data changes from the pair that follows switch_pairs pairs
+            if (switch_pairs >= 0 && epoch.pair_x.size() >= switch_pairs) begin
+                constant_x = switch_x;
+                constant_y = switch_y;
+                switch_pairs = -1;
+            end
         end
 
         // next bus value, driven a little after the edge so that no process sees it early
@@ -1069,6 +1096,22 @@
 
         // accumulator words
         compute_profile(source, first, folded, fft_shift, det_shift);
+
+        // clamp flags of the sub-integration
+        if (packet_words[3][31:24] !== {detector_clamps_expected, fold_clamps_expected}) begin
+            fail($sformatf("profile %0d clamp flags: detector %04b fold %04b, expected %04b %04b (V U Q I)", number,
+                           packet_words[3][31:28], packet_words[3][27:24], detector_clamps_expected,
+                           fold_clamps_expected));
+        end else if (packet_words[3][31:24] != 8'h00) begin
+            note($sformatf("profile %0d clamp flags: detector %04b fold %04b (V U Q I)", number, packet_words[3][31:28],
+                           packet_words[3][27:24]));
+        end
+        for (int s = 0; s < 4; s++) begin
+            for (int bound = 0; bound < 2; bound++) begin
+                if (fold_sides[s] == 2'(1 << bound)) single_bound_seen[0][s][bound] = 1'b1;
+                if (detector_sides[s] == 2'(1 << bound)) single_bound_seen[1][s][bound] = 1'b1;
+            end
+        end
         mismatches = 0;
         for (int w = HEADER_WORDS; w < data_words && w < PROFILE_WORDS - 1; w++) begin
             int address;
@@ -1179,12 +1222,13 @@
     endfunction
 
     function automatic void block_stokes(Epoch source, int block, int fft_shift, int det_shift,
-                                         output longint stokes[CHANNELS][4]);
+                                         output longint stokes[CHANNELS][4], output int sides[CHANNELS][4]);
         channel_vector_t xr;
         channel_vector_t xi;
         channel_vector_t yr;
         channel_vector_t yi;
         stokes_vector_t values;
+        int value_sides[4];
         for (int n = 0; n < MAX_CHANNELS; n++) begin
             xr[n] = 0;
             xi[n] = 0;
@@ -1221,25 +1265,81 @@
         for (int p = 0; p < CHANNELS; p++) begin
             detect(xr[p], xi[p], yr[p], yi[p], det_shift, values);
             for (int s = 0; s < 4; s++) stokes[p][s] = values[s];
+            detect_sides(xr[p], xi[p], yr[p], yi[p], det_shift, value_sides);
+            for (int s = 0; s < 4; s++) sides[p][s] = value_sides[s];
         end
     endfunction
 
+    // clamp flags of the expected profile, the bounds that each parameter met, and the first spectrum
+    // of the sub-integration with a clamp (-1 for none)
+    logic [3:0] fold_clamps_expected = '0;
+    logic [3:0] detector_clamps_expected = '0;
+    logic [1:0] fold_sides[4];
+    logic [1:0] detector_sides[4];
+    int         fold_clamp_first = -1;
+    int         fold_clamp_slot = -1;
+    int         detector_clamp_first = -1;
+
+    // delivered values and sums exactly on the upper (bit 0) and lower (bit 1) bound, without a clamp
+    logic [1:0] detector_exact[4];
+    logic [1:0] fold_exact[4];
+
+    // profiles whose clamps of one parameter all lie at one bound, by unit (fold, detector), parameter and
+    // bound (upper, lower)
+    bit         single_bound_seen[2][4][2];
+
     function automatic void compute_profile(Epoch source, longint first, int length, int fft_shift, int det_shift);
         longint stokes[CHANNELS][4];
+        int sides[CHANNELS][4];
         logic [15:0][31:0] offsets;
         predictor_t state;
         for (int s = 0; s < 4; s++) for (int a = 0; a < 1024; a++) expected_words[s][a] = 0;
+        fold_clamps_expected = '0;
+        detector_clamps_expected = '0;
+        fold_clamp_first = -1;
+        fold_clamp_slot = -1;
+        detector_clamp_first = -1;
+        for (int s = 0; s < 4; s++) begin
+            fold_sides[s] = '0;
+            detector_sides[s] = '0;
+            detector_exact[s] = '0;
+            fold_exact[s] = '0;
+        end
         for (longint n = first; n < first + length; n++) begin
-            block_stokes(source, int'(source.zero_block + n), fft_shift, det_shift, stokes);
+            block_stokes(source, int'(source.zero_block + n), fft_shift, det_shift, stokes, sides);
             state = predictor_at(source, n, offsets);
             for (int p = 0; p < CHANNELS; p++) begin
                 int address;
                 address = phase_bin(state.phase, offsets[p], CHANNELS) * CHANNELS + p;
+                for (int s = 0; s < 4; s++) begin
+                    take_clamp(1'b0, s, clamp_side(expected_words[s][address] + stokes[p][s], 32), int'(n - first), p);
+                    take_clamp(1'b1, s, sides[p][s], int'(n - first), p);
+                    if (sides[p][s] == 0 && stokes[p][s] == DETECTOR_HIGH) detector_exact[s][0] = 1'b1;
+                    if (sides[p][s] == 0 && stokes[p][s] == -DETECTOR_HIGH - 1) detector_exact[s][1] = 1'b1;
+                    if (expected_words[s][address] + stokes[p][s] == 64'sd2147483647) fold_exact[s][0] = 1'b1;
+                    if (expected_words[s][address] + stokes[p][s] == -64'sd2147483648) fold_exact[s][1] = 1'b1;
+                end
                 for (int s = 0; s < 4; s++) expected_words[s][address] = fold_add(expected_words[s][address], stokes[p][s]);
             end
         end
     endfunction
 
+    function automatic void take_clamp(bit detector, int parameter_index, int side, int spectrum, int slot);
+        if (side == 0) return;
+        if (detector) begin
+            detector_clamps_expected[parameter_index] = 1'b1;
+            detector_sides[parameter_index][side < 0] = 1'b1;
+            if (detector_clamp_first < 0) detector_clamp_first = spectrum;
+        end else begin
+            fold_clamps_expected[parameter_index] = 1'b1;
+            fold_sides[parameter_index][side < 0] = 1'b1;
+            if (fold_clamp_first < 0) begin
+                fold_clamp_first = spectrum;
+                fold_clamp_slot = slot;
+            end
+        end
+    endfunction
+
     // golden vectors from the reference model
 
     localparam string GOLDEN = CHANNELS == 8 ? "tests/cases/golden_c8/" : "tests/cases/golden_c16/";
@@ -1323,6 +1423,7 @@
     // the reference transcription against the model's own vectors
     function automatic void anchor_reference();
         longint stokes[CHANNELS][4];
+        int sides[CHANNELS][4];
         predictor_t state;
         int differences;
         differences = 0;
@@ -1341,7 +1442,7 @@
             fail("bench alternation or zero pair count differs from the model's");
         end
         for (int m = 0; m < golden_blocks; m++) begin
-            block_stokes(epoch, m, golden_fft_shift, golden_det_shift, stokes);
+            block_stokes(epoch, m, golden_fft_shift, golden_det_shift, stokes, sides);
             for (int p = 0; p < CHANNELS; p++) begin
                 int line;
                 line = (m * CHANNELS + p) * 6;
@@ -2180,22 +2281,337 @@
         check_status(0, 1, 0, 1);
     endtask
 
+    // clamp flags
+    // constant samples put nearly all power into slot 0, or into slot C - 1 when turned. With DET_SHIFT 0 every
+    // large pattern saturates the detector there, and a word then clamps in the fold at its 257th update,
+    // never earlier
+    localparam logic [15:0] LARGE_X = {8'sd100, 8'sd0};
+    localparam logic [15:0] SMALL_X = {8'sd6, -8'sd3};
+    localparam logic [15:0] SMALL_Y = {-8'sd2, 8'sd5};
+    localparam int CLAMP_LENGTH = 257;
+    localparam int CLAMP_LOAD = 6;
+
+    typedef enum int {X_ONLY, EQUAL, HIGH_LOW_HIGH, LOW_HIGH_LOW, SMALL} clamp_pattern_t;
+
+    // Y for X = LARGE_X: Q upper, U upper, Q and V upper with U lower, Q and V lower with U upper
+    function automatic logic [15:0] pattern_y(clamp_pattern_t pattern);
+        case (pattern)
+            X_ONLY: return 16'h0000;
+            EQUAL: return LARGE_X;
+            HIGH_LOW_HIGH: return {-8'sd50, -8'sd50};
+            LOW_HIGH_LOW: return {8'sd90, 8'sd90};
+            default: return SMALL_Y;
+        endcase
+    endfunction
+
+    function automatic void set_pattern(clamp_pattern_t pattern, bit tone = 1'b0);
+        constant_x = pattern == SMALL ? SMALL_X : LARGE_X;
+        constant_y = pattern_y(pattern);
+        constant_tone = tone;
+    endfunction
+
+    // constant samples from the first pair of a block on
+    function automatic void switch_samples(logic [15:0] x, logic [15:0] y, longint block);
+        switch_x = x;
+        switch_y = y;
+        switch_pairs = block * CHANNELS;
+    endfunction
+
+    function automatic void switch_pattern(clamp_pattern_t pattern, longint block);
+        switch_samples(pattern == SMALL ? SMALL_X : LARGE_X, pattern_y(pattern), block);
+    endfunction
+
+    // the pattern and length of the next sub-integration, set while this one is dumped
+    task automatic next_sub_integration(input clamp_pattern_t pattern, input int length = 0, input bit tone = 1'b0);
+        logic [15:0] data[$];
+        wait_packet_words(HEADER_WORDS);
+        set_pattern(pattern, tone);
+        if (length > 0) begin
+            data = '{16'(length), 16'd0};
+            write_registers(12'h012, data);
+            commit(3'b010, 0);
+        end
+        wait_profiles(1);
+    endtask
+
+    // the profile just checked must have come from the stimulus meant for it
+    function automatic void clamp_setup(logic [7:0] flags, int fold_first, int detector_first,
+                                        int fold_slot = CHANNELS - 1);
+        if ({detector_clamps_expected, fold_clamps_expected} != flags || fold_clamp_first != fold_first
+            || detector_clamp_first != detector_first || (fold_first >= 0 && fold_clamp_slot != fold_slot)) begin
+            fail($sformatf("bench set-up: profile %0d gives clamp flags %02h, first clamps at spectra %0d and %0d, meant %02h, %0d and %0d",
+                           previous_number, {detector_clamps_expected, fold_clamps_expected}, fold_clamp_first,
+                           detector_clamp_first, flags, fold_first, detector_first));
+        end
+    endfunction
+
+    function automatic logic [3:0] spectrum_detector_clamps(longint count);
+        longint stokes[CHANNELS][4];
+        int sides[CHANNELS][4];
+        logic [3:0] clamps;
+        clamps = '0;
+        block_stokes(epoch, int'(epoch.zero_block + count), scale_current.fft_shift, scale_current.det_shift, stokes,
+                     sides);
+        for (int p = 0; p < CHANNELS; p++) for (int s = 0; s < 4; s++) if (sides[p][s] != 0) clamps[s] = 1'b1;
+        return clamps;
+    endfunction
+
+    // samples that put one Stokes value of slot 0 exactly on a bound of the detector after the shift
+    // slot 0 of constant samples v is a sum of filter outputs, the same for I and Q, so the Stokes values are
+    // sums and differences of two pair sums of squares, which are searched for a window of 2^DET_SHIFT
+    function automatic void exact_bound_samples(output int det_shift, output logic [15:0] high_x,
+                                                output logic [15:0] high_y, output logic [15:0] low_x,
+                                                output logic [15:0] low_y);
+        longint parts[128];
+        longint sums[$];
+        bit found_high;
+        bit found_low;
+        det_shift = -1;
+        for (int v = 0; v < 128; v++) begin
+            channel_vector_t re;
+            channel_vector_t im;
+            int history[4];
+            for (int t = 0; t < 4; t++) history[t] = v;
+            for (int n = 0; n < MAX_CHANNELS; n++) begin
+                re[n] = n < CHANNELS ? filter_output(CHANNELS, n, history, taps) : 0;
+                im[n] = 0;
+            end
+            fft(CHANNELS, 0, re, im);
+            parts[v] = re[0];
+        end
+        for (int a = 0; a < 128; a++) begin
+            for (int b = a; b < 128; b++) begin
+                sums.push_back(((parts[a] * parts[a] + parts[b] * parts[b]) << 14) | (a << 7) | b);
+            end
+        end
+        sums.sort();
+        for (int shift = 0; shift < 8 && det_shift < 0; shift++) begin
+            longint width;
+            width = 64'sd1 << shift;
+            found_high = 1'b0;
+            found_low = 1'b0;
+            foreach (sums[k]) begin
+                longint sum;
+                longint match;
+                sum = sums[k] >>> 14;
+
+                // I = first + second within (2^23 - 1) x 2^shift and 2^(23 + shift) - 1
+                if (!found_high && find_sum(sums, (DETECTOR_HIGH << shift) - sum, width, match)) begin
+                    found_high = 1'b1;
+                    high_x = {8'(match >> 7), 8'(match & 127)};
+                    high_y = {8'((sums[k] >> 7) & 127), 8'(sums[k] & 127)};
+                end
+
+                // Q = first - second within -2^(23 + shift) and -2^(23 + shift) + 2^shift - 1
+                if (!found_low && find_sum(sums, sum - (64'sd1 << (23 + shift)), width, match)) begin
+                    found_low = 1'b1;
+                    low_x = {8'(match >> 7), 8'(match & 127)};
+                    low_y = {8'((sums[k] >> 7) & 127), 8'(sums[k] & 127)};
+                end
+            end
+            if (found_high && found_low) det_shift = shift;
+        end
+    endfunction
+
+    // whether a pair sum lies in [low, low + width), found by bisection, with its sample values in match
+    function automatic bit find_sum(ref longint sums[$], input longint low, input longint width, output longint match);
+        int first;
+        int last;
+        first = 0;
+        last = sums.size();
+        while (first < last) begin
+            int middle;
+            middle = (first + last) / 2;
+            if ((sums[middle] >>> 14) < low) first = middle + 1;
+            else last = middle;
+        end
+        match = first < sums.size() ? sums[first] & 16383 : 0;
+        return first < sums.size() && (sums[first] >>> 14) < low + width;
+    endfunction
+
+    task automatic run_clamp();
+        phase_model_t model;
+        longint count;
+        int number;
+        int det_shift;
+        logic [15:0] high_x;
+        logic [15:0] high_y;
+        logic [15:0] low_x;
+        logic [15:0] low_y;
+        logic [15:0] data[$];
+        power_up();
+        constant_data = 1'b1;
+        phase_name = "configure";
+        exact_bound_samples(det_shift, high_x, high_y, low_x, low_y);
+        if (det_shift < 0) begin
+            fail("bench set-up: no constant samples reach both bounds of the detector exactly");
+            return;
+        end
+        note($sformatf("DET_SHIFT %0d: I at the upper bound from X %04h Y %04h, Q at the lower from X %04h Y %04h",
+                       det_shift, high_x, high_y, low_x, low_y));
+        model = random_model();
+        model.state.diff1 = '0;
+        model.state.diff2 = '0;
+        model.state.diff3 = '0;
+        write_configuration(model, 16'h0000, 16'h0000, CLAMP_LENGTH);
+        set_pattern(X_ONLY, 1'b1);
+        arm(0);
+
+        // each bound of each parameter, alone in its profile, in the fold on the last vector
+        phase_name = "Q upper";
+        next_sub_integration(EQUAL, 0, 1'b1);
+        clamp_setup(8'h33, CLAMP_LENGTH - 1, 0);
+        phase_name = "U upper";
+        next_sub_integration(HIGH_LOW_HIGH, 0, 1'b1);
+        clamp_setup(8'h55, CLAMP_LENGTH - 1, 0);
+        phase_name = "Q and V upper, U lower";
+        next_sub_integration(LOW_HIGH_LOW, 0, 1'b1);
+        clamp_setup(8'hff, CLAMP_LENGTH - 1, 0);
+
+        // Q delivered at -2^23 exactly, 256 times, ends exactly at the fold's lower bound. The bench keeps one
+        // waiting scale set, so a scale set is committed only in the dump after the header that shows the
+        // previous one.
+        phase_name = "Q and V lower, U upper";
+        wait_packet_words(HEADER_WORDS);
+        constant_x = low_x;
+        constant_y = low_y;
+        constant_tone = 1'b0;
+        data = '{16'(det_shift), 16'(CLAMP_LENGTH - 1), 16'd0};
+        write_registers(12'h011, data);
+        commit(3'b010, 0);
+        wait_profiles(1);
+        clamp_setup(8'hff, CLAMP_LENGTH - 1, 0);
+        phase_name = "Q at both lower bounds";
+        next_sub_integration(SMALL);
+        if (detector_exact[1] != 2'b10 || fold_exact[1] != 2'b10 || fold_clamps_expected != 4'd0
+            || detector_clamps_expected[1] || !detector_clamps_expected[0]) begin
+            fail("bench set-up: Q does not reach both lower bounds exactly, or I does not clamp");
+        end
+        phase_name = "after the clamps";
+        wait_packet_words(HEADER_WORDS);
+        set_pattern(X_ONLY);
+        data = '{16'd0, 16'd300, 16'd0};
+        write_registers(12'h011, data);
+        commit(3'b010, 0);
+        wait_profiles(1);
+        clamp_setup(8'h00, -1, -1);
+        number = previous_number;
+
+        // hrst_n aborts a sub-integration after its fold clamps, and the next one starts clear
+        phase_name = "hrst after clamps";
+        count = counter_now();
+        data = '{16'd8, 16'd0};
+        write_registers(12'h012, data);
+        commit(3'b010, 0);
+        while (counter_now() < count + CLAMP_LENGTH + 11) @(posedge sclk);
+        set_pattern(SMALL);
+        pulse_hrst(3);
+        phase_name = "after hrst";
+        wait_profiles(1);
+        clamp_setup(8'h00, -1, -1);
+        if (previous_number != number + 2) fail("bench set-up: hrst_n met no sub-integration");
+
+        // the last spectrum alone clamps. A block of large samples alone stays clear of the detector's
+        // bound, because the filter bank weights the newest block with the smallest quarter of its taps.
+        phase_name = "srst";
+        pulse_srst(4);
+        arm(CLAMP_LOAD);
+        phase_name = "clamp on the last spectrum";
+        switch_pattern(EQUAL, epoch.zero_block + CLAMP_LOAD + 6);
+        wait_profiles(1);
+        clamp_setup(8'h50, -1, 7);
+
+        // srst_n after clamps; then the spectra that the dump skips clamp and the folded ones do not
+        phase_name = "srst after clamps";
+        set_pattern(SMALL);
+        pulse_srst(4);
+        arm(CLAMP_LOAD);
+        phase_name = "clamps while dumped";
+        switch_pattern(HIGH_LOW_HIGH, epoch.zero_block + CLAMP_LOAD + 7);
+        wait_profiles(1);
+        clamp_setup(8'h00, -1, -1);
+        if (previous_first != CLAMP_LOAD || spectrum_detector_clamps(CLAMP_LOAD + 8) == 4'd0) begin
+            fail("bench set-up: the first spectrum after the sub-integration does not clamp");
+        end
+
+        // the first spectrum alone clamps, after two blocks of large samples that end where it begins
+        phase_name = "srst, clamp on the first spectrum";
+        set_pattern(SMALL);
+        pulse_srst(4);
+        data = '{16'(det_shift)};
+        write_registers(12'h011, data);
+        arm(CLAMP_LOAD);
+        phase_name = "clamp on the first spectrum";
+        switch_samples({8'sd127, 8'sd127}, 16'h0000, epoch.zero_block + CLAMP_LOAD - 2);
+        while (switch_pairs >= 0) @(negedge sclk);
+        switch_pattern(SMALL, epoch.zero_block + CLAMP_LOAD);
+        wait_packet_words(HEADER_WORDS);
+        constant_x = high_x;
+        constant_y = high_y;
+        data = '{16'(CLAMP_LENGTH), 16'd0};
+        write_registers(12'h012, data);
+        commit(3'b010, 0);
+        wait_profiles(1);
+        clamp_setup(8'h30, -1, 0);
+        if (spectrum_detector_clamps(CLAMP_LOAD + 1) != 4'd0) fail("bench set-up: the second spectrum clamps");
+
+        // I delivered at 2^23 - 1 exactly clamps in the fold alone
+        phase_name = "I at the upper bound";
+        wait_profiles(1);
+        clamp_setup(8'h01, CLAMP_LENGTH - 1, -1, 0);
+        if (detector_exact[0] != 2'b01) fail("bench set-up: I does not reach the detector's upper bound exactly");
+
+        for (int s = 0; s < 4; s++) begin
+            for (int bound = s == 0 ? 0 : 1; bound >= 0; bound--) begin
+                for (int unit = 0; unit < 2; unit++) begin
+                    if (!single_bound_seen[unit][s][bound]) begin
+                        fail($sformatf("bench set-up: no profile clamps %s in the %s only at its %s bound",
+                                       stokes_name(s), unit == 0 ? "fold" : "detector", bound == 0 ? "upper" : "lower"));
+                    end
+                end
+            end
+        end
+    endtask
+
     // watchdog
 
     real watchdog_us = 2000.0;
+    realtime test_start_time = 0.0;
 
     initial begin
         #1;
         #(watchdog_us * 1000.0);
+        while ($realtime < test_start_time + watchdog_us * 1000.0) begin
+            #(test_start_time + watchdog_us * 1000.0 - $realtime);
+        end
         fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
         finish_run();
     end
 
+    // +then= names a further test, which runs after the first in the same simulation, from a reset of both
+    // domains
     initial begin
         int seed;
+        string tests[$];
+        string then_name;
         if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
         power_down_inputs();
-        case (test_name)
+        tests.push_back(test_name);
+        if ($value$plusargs("then=%s", then_name)) tests.push_back(then_name);
+        foreach (tests[k]) begin
+            if (k > 0) restart_bench();
+            test_start_time = $realtime;
+            run_test(tests[k]);
+            phase_name = "end";
+            if (status_requests.size() > 0) fail($sformatf("%0d status requests never answered", status_requests.size()));
+            note($sformatf("%0d profile packets, %0d packets, %0d truncated, %0d cut, %0d sclk cycles", profiles_done,
+                           packets_done, truncated_packets, cut_packets, cycle));
+        end
+        finish_run();
+    end
+
+    task automatic run_test(input string name);
+        case (name)
             "workload": run_workload();
             "golden": run_golden();
             "gaps": run_gaps();
@@ -2209,14 +2625,44 @@
             "phase_edge": run_phase_edge();
             "early_arm": run_early_arm();
             "zero_saturation": run_zero_saturation();
-            default: fail($sformatf("unknown test %s", test_name));
+            "clamp": run_clamp();
+            default: fail($sformatf("unknown test %s", name));
         endcase
-        phase_name = "end";
-        if (status_requests.size() > 0) fail($sformatf("%0d status requests never answered", status_requests.size()));
-        note($sformatf("%0d profile packets, %0d packets, %0d truncated, %0d cut, %0d sclk cycles", profiles_done,
-                       packets_done, truncated_packets, cut_packets, cycle));
-        finish_run();
-    end
+    endtask
+
+    // bench settings of a new simulation, for a further test in the same run. The next test's resets then
+    // fall between clock edges, as those of pulse_hrst do.
+    task automatic restart_bench();
+        @(posedge hclk);
+        #(HCLK_PERIOD_NS * 0.37);
+        gap_percent = 0;
+        gap_burst_max = 1;
+        gap_remaining = 0;
+        constant_data = 1'b0;
+        constant_x = '0;
+        constant_y = '0;
+        constant_tone = 1'b0;
+        noise = 0;
+        pps_request = 1'b0;
+        switch_pairs = -1;
+        lose_y_request = 0;
+        lose_x_request = 0;
+        in_gap_percent = 0;
+        out_ready_percent = 100;
+        out_stall = 1'b0;
+        out_stall_max = 0;
+        out_stall_left = 0;
+        hold_words.delete();
+        watch_load = -1;
+        watch_load_covered = 1'b0;
+        armed_expected = 1'b0;
+        running_expected = 1'b0;
+        running_known = 1'b1;
+        first_profile_expected = 1'b0;
+        scale_pending_valid = 1'b0;
+        rejects_since_status = 0;
+        bad_since_status = 0;
+    endtask
 
     task automatic power_down_inputs();
         srst_n = 1'b0;
