`timescale 1ns / 1ps

module pfs_tb;

    import pfs_ref_pkg::*;

`ifdef PFS_TB_CHANNELS
    localparam int CHANNELS = `PFS_TB_CHANNELS;
`else
    localparam int CHANNELS = 16;
`endif
    localparam int BINS = 1024 / CHANNELS;
    localparam int PROFILE_WORDS = 4104;
    localparam int HEADER_WORDS = 7;
    localparam int STATUS_WORDS = 4;
    localparam real HCLK_PERIOD_NS = 20.0;
    localparam real DRIVE_DELAY_NS = 1.0;

    // latest sclk cycle, after the last pair of a sub-integration, at which its header counts may be taken
    localparam int HEADER_LATENCY = 256;

    // latest first spectrum of the sub-integration after hrst_n, in spectra after its release: the clear
    // of 512 sclk cycles and as much again, which is twice as many spectra at 8 channels
    localparam int HRST_START_SPECTRA = 1024 / (2 * CHANNELS);

    localparam longint DETECTOR_HIGH = 64'sd8388607;

    typedef struct packed {
        longint              load;
        predictor_t          state;
        logic [15:0][31:0]   offsets;
    } phase_model_t;

    typedef struct packed {
        int fft_shift;
        int det_shift;
        int length;
    } scale_set_t;

    class Epoch;
        logic [15:0]   pair_x[$];
        logic [15:0]   pair_y[$];
        longint        pair_cycle[$];
        longint        alternation_cycles[$];
        longint        zero_cycles[$];
        longint        start_cycle;
        bit            started;
        bit            holding;
        logic [15:0]   held_x;
        int            missing;
        bit            zero_known;
        int            zero_block;
        longint        pps_cycle;
        bit            arm_taken;
        phase_model_t  models[$];

        function new();
            start_cycle = -1;
            started = 1'b0;
            holding = 1'b0;
            held_x = '0;
            missing = 0;
            zero_known = 1'b0;
            zero_block = 0;
            pps_cycle = -1;
            arm_taken = 1'b0;
        endfunction

        function int blocks();
            return pair_x.size() / CHANNELS;
        endfunction

        // the counter reads 0 from the pps until spectrum 0 is complete
        function longint spectrum_count();
            if (zero_known) return longint'(blocks()) < zero_block ? 0 : longint'(blocks()) - zero_block;
            return blocks();
        endfunction

        function void add_pair(logic [15:0] x, logic [15:0] y, longint cycle);
            pair_x.push_back(x);
            pair_y.push_back(y);
            pair_cycle.push_back(cycle);
        endfunction

        // sample input rules, one sclk cycle
        function void take(bit valid, bit pol, logic [15:0] data, longint cycle);
            if (!started) begin
                if (valid && !pol) begin
                    started = 1'b1;
                    start_cycle = cycle;
                    holding = 1'b1;
                    held_x = data;
                end
                return;
            end
            if (valid && !pol) begin
                if (holding) begin
                    missing++;
                    alternation_cycles.push_back(cycle);
                end
                holding = 1'b1;
                held_x = data;
            end else if (valid) begin
                if (holding) begin
                    add_pair(held_x, data, cycle);
                    holding = 1'b0;
                end else begin
                    missing++;
                    alternation_cycles.push_back(cycle);
                end
            end else begin
                missing++;
            end
            if (missing == 2) begin
                missing = 0;
                zero_cycles.push_back(cycle);
                add_pair(16'h0000, 16'h0000, cycle);
            end
        endfunction

        function void set_zero(longint cycle);
            zero_known = 1'b1;
            pps_cycle = cycle;
            zero_block = (pair_x.size() + CHANNELS - 1) / CHANNELS;
        endfunction

        // cycle of the last pair of the block that gives spectrum count n
        function longint spectrum_end_cycle(longint count);
            longint index;
            index = (longint'(zero_block) + count + 1) * CHANNELS - 1;
            if (index < 0 || index >= pair_cycle.size()) return -1;
            return pair_cycle[index];
        endfunction

        function int events_between(bit alternation, longint after, longint upto);
            int total;
            total = 0;
            if (alternation) begin
                foreach (alternation_cycles[k]) if (alternation_cycles[k] > after && alternation_cycles[k] <= upto) total++;
            end else begin
                foreach (zero_cycles[k]) if (zero_cycles[k] > after && zero_cycles[k] <= upto) total++;
            end
            return total;
        endfunction
    endclass

    // clocks and pins

    logic        sclk;
    logic        hclk;
    logic        srst_n;
    logic        hrst_n;
    logic        smp_valid;
    logic [15:0] smp_data;
    logic        smp_pol;
    logic        smp_pps;
    logic        host_in_valid;
    logic        host_in_ready;
    logic [15:0] host_in_data;
    logic        host_in_last;
    logic        host_out_valid;
    logic        host_out_ready;
    logic [31:0] host_out_data;
    logic        host_out_last;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    real sclk_period_ns;
    string test_name;

    initial begin
        sclk_period_ns = 12.8;
        void'($value$plusargs("period_ns=%f", sclk_period_ns));
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    end

    // a scan test drives both clocks itself while test_clocks is set, and the free clocks then resume in
    // their own phase
    bit   test_clocks = 1'b0;
    logic sclk_free;

    initial begin
        sclk = 1'b0;
        sclk_free = 1'b0;
        forever begin
            #(sclk_period_ns / 2.0);
            sclk_free = ~sclk_free;
            if (!test_clocks) sclk = sclk_free;
        end
    end

    // hclk is unrelated in phase to sclk
    localparam real SAMPLE_LEAD_NS = 0.1;

    real         hclk_rise_time = -1.0;
    logic        sampled_in_ready;
    logic        sampled_out_valid;
    logic [31:0] sampled_out_data;
    logic        sampled_out_last;
    logic        sampled_hrst_n;

    // the host pins are sampled just ahead of each rising edge, so that every bench process at the edge
    // sees what the block takes there, whatever order the simulator evaluates the edge in
    initial begin
        hclk = 1'b0;
        #(3.3 + HCLK_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
        forever begin
            sampled_in_ready = host_in_ready;
            sampled_out_valid = host_out_valid;
            sampled_out_data = host_out_data;
            sampled_out_last = host_out_last;
            sampled_hrst_n = hrst_n;
            #(SAMPLE_LEAD_NS);
            if (!test_clocks) begin
                hclk_rise_time = $realtime;
                hclk = 1'b1;
            end
            #(HCLK_PERIOD_NS / 2.0);
            if (!test_clocks) hclk = 1'b0;
            #(HCLK_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
        end
    end

    // host pins at a rising hclk edge as sampled ahead of it, and as they stand anywhere else
    function automatic logic edge_in_ready();
        return $realtime == hclk_rise_time ? sampled_in_ready : host_in_ready;
    endfunction

    function automatic logic edge_out_valid();
        return $realtime == hclk_rise_time ? sampled_out_valid : host_out_valid;
    endfunction

    function automatic logic [31:0] edge_out_data();
        return $realtime == hclk_rise_time ? sampled_out_data : host_out_data;
    endfunction

    function automatic logic [3:0] edge_out_type();
        logic [31:0] data;
        data = edge_out_data();
        return data[31:28];
    endfunction

    function automatic logic edge_out_last();
        return $realtime == hclk_rise_time ? sampled_out_last : host_out_last;
    endfunction

    function automatic logic edge_hrst_n();
        return $realtime == hclk_rise_time ? sampled_hrst_n : hrst_n;
    endfunction

    pfs dut (
        .sclk          (sclk),
        .srst_n        (srst_n),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .smp_pol       (smp_pol),
        .smp_pps       (smp_pps),
        .hclk          (hclk),
        .hrst_n        (hrst_n),
        .host_in_valid (host_in_valid),
        .host_in_ready (host_in_ready),
        .host_in_data  (host_in_data),
        .host_in_last  (host_in_last),
        .host_out_valid(host_out_valid),
        .host_out_ready(host_out_ready),
        .host_out_data (host_out_data),
        .host_out_last (host_out_last),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // error reporting

    int error_count = 0;
    string phase_name = "reset";

    function automatic string now_text();
        return $sformatf("%0.1f ns", $realtime);
    endfunction

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 40) $display("ERROR at %s [%s]: %s", now_text(), phase_name, message);
    endfunction

    function automatic void note(string message);
        $display("%s [%s] %s", now_text(), phase_name, message);
    endfunction

    task automatic finish_run();
        string run_name;
        string then_name;
        run_name = test_name;
        if ($value$plusargs("then=%s", then_name)) run_name = {test_name, " then ", then_name};
        if (error_count == 0) begin
            $display("run %s done", run_name);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", run_name, error_count);
        end
        $finish;
    endtask

    // reference tables

    int taps[4 * MAX_CHANNELS];

    initial begin
        for (int n = 0; n < 4 * CHANNELS; n++) taps[n] = filter_tap(CHANNELS, n);
    end

    // bench state

    Epoch epoch;
    Epoch previous_epoch;
    longint cycle = 0;
    bit pps_zero_expected = 1'b0;
    real pps_time = -1.0;

    initial begin
        epoch = new();
        previous_epoch = epoch;
    end

    // sample bus generator

    int          gap_percent = 0;
    int          gap_burst_max = 1;
    int          gap_remaining = 0;
    bit          constant_data = 1'b0;
    logic [15:0] constant_x = '0;
    logic [15:0] constant_y = '0;
    bit          constant_tone = 1'b0;
    int          noise = 0;
    bit          pps_request = 1'b0;
    longint      switch_pairs = -1;
    logic [15:0] switch_x = '0;
    logic [15:0] switch_y = '0;
    int          lose_y_request = 0;
    int          lose_x_request = 0;
    bit          force_pol_request = 1'b0;
    bit          force_pol_value = 1'b0;
    int          force_idle_cycles = 0;
    bit          next_pol = 1'b0;
    bit          golden_request = 1'b0;
    bit          golden_active = 1'b0;
    int          golden_index = 0;
    int          golden_cycles = 0;
    longint      golden_base = -1;
    logic [18:0] golden_bus[0:4095];

    function automatic logic [15:0] sample_value(bit pol);
        logic [7:0] i;
        logic [7:0] q;
        if (!constant_data) return 16'($urandom());
        i = pol ? constant_y[15:8] : constant_x[15:8];
        q = pol ? constant_y[7:0] : constant_x[7:0];
        if (constant_tone) turn_sample(i, q, epoch.pair_x.size() % CHANNELS);
        if (noise > 0) begin
            i = i + 8'($urandom_range(2 * noise) - noise);
            q = q + 8'($urandom_range(2 * noise) - noise);
        end
        return {i, q};
    endfunction

    // pair n of a block turned by -2 pi n / C, which moves constant samples from slot 0 to slot C - 1, the
    // last of the block
    function automatic void turn_sample(inout logic [7:0] i, inout logic [7:0] q, input int n);
        real angle;
        longint turned_i;
        longint turned_q;
        angle = -2.0 * PI * n / CHANNELS;
        turned_i = round_half_away(real'($signed(i)) * $cos(angle) - real'($signed(q)) * $sin(angle));
        turned_q = round_half_away(real'($signed(i)) * $sin(angle) + real'($signed(q)) * $cos(angle));
        i = 8'(saturate(turned_i, 8));
        q = 8'(saturate(turned_q, 8));
    endfunction

    logic        next_valid;
    logic        next_sample_pol;
    logic        next_pps;
    logic [15:0] next_data;

    always @(posedge sclk) begin
        cycle++;

        // what the block samples at this edge
        if (srst_n === 1'b1) begin
            if (golden_active && golden_base < 0) golden_base = cycle;
            epoch.take(smp_valid, smp_pol, smp_data, cycle);
            if (smp_valid && smp_pps && pps_zero_expected && epoch.started) begin
                epoch.set_zero(cycle);
                pps_zero_expected = 1'b0;
                pps_time = $realtime;
                note($sformatf("pps at cycle %0d, spectrum 0 is block %0d", cycle, epoch.zero_block));
            end

            // constant data changes from the pair that follows switch_pairs pairs
            if (switch_pairs >= 0 && epoch.pair_x.size() >= switch_pairs) begin
                constant_x = switch_x;
                constant_y = switch_y;
                switch_pairs = -1;
            end
        end

        // next bus value, driven a little after the edge so that no process sees it early
        next_pps = 1'b0;
        next_valid = smp_valid;
        next_sample_pol = smp_pol;
        next_data = smp_data;
        if (golden_request || golden_active) begin
            golden_request = 1'b0;
            golden_active = 1'b1;
            next_valid = golden_bus[golden_index][18];
            next_sample_pol = golden_bus[golden_index][17];
            next_pps = golden_bus[golden_index][16];
            next_data = golden_bus[golden_index][15:0];
            golden_index++;
            if (golden_index == golden_cycles) begin
                golden_active = 1'b0;
                next_pol = 1'b0;
            end
        end else if (force_pol_request && force_idle_cycles > 0) begin
            force_idle_cycles--;
            next_valid = 1'b0;
            next_data = 16'($urandom());
        end else if (force_pol_request) begin
            force_pol_request = 1'b0;
            next_valid = 1'b1;
            next_sample_pol = force_pol_value;
            next_data = sample_value(force_pol_value);
            next_pol = !force_pol_value;
        end else if (gap_remaining > 0) begin
            gap_remaining--;
            next_valid = 1'b0;
            next_data = 16'($urandom());
        end else if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
            gap_remaining = $urandom_range(gap_burst_max - 1);
            next_valid = 1'b0;
            next_data = 16'($urandom());
        end else begin
            next_sample_pol = next_pol;
            if (next_sample_pol && lose_y_request > 0) begin
                next_sample_pol = 1'b0;
                lose_y_request--;
            end else if (!next_sample_pol && lose_x_request > 0) begin
                next_sample_pol = 1'b1;
                lose_x_request--;
            end
            next_valid = 1'b1;
            next_data = sample_value(next_sample_pol);
            if (!next_sample_pol && pps_request) begin
                next_pps = 1'b1;
                pps_request = 1'b0;
            end
            next_pol = !next_sample_pol;
        end
        #(DRIVE_DELAY_NS);
        smp_valid = next_valid;
        smp_pol = next_sample_pol;
        smp_pps = next_pps;
        smp_data = next_data;
    end

    // register file as written by the bench

    logic [15:0] registers[0:4095];

    function automatic phase_model_t model_from_registers(longint load);
        phase_model_t model;
        model.load = load;
        model.state.phase = {registers[3], registers[2], registers[1], registers[0]};
        model.state.diff1 = {registers[7], registers[6], registers[5], registers[4]};
        model.state.diff2 = {registers[11], registers[10], registers[9], registers[8]};
        model.state.diff3 = {registers[15], registers[14], registers[13], registers[12]};
        for (int p = 0; p < CHANNELS; p++) model.offsets[p] = {registers[12'h021 + 2 * p], registers[12'h020 + 2 * p]};
        return model;
    endfunction

    function automatic scale_set_t scale_from_registers();
        scale_set_t scale;
        scale.fft_shift = int'(registers[12'h010]) & (CHANNELS - 1);
        scale.det_shift = int'(registers[12'h011]) & 31;
        scale.length = int'({registers[12'h013][7:0], registers[12'h012]});
        if (scale.length == 0) scale.length = 1;
        return scale;
    endfunction

    // host inbound driver

    int inbound_timeout_cycles = 20000;
    int in_gap_percent = 0;
    int packet_taken = 0;

    // words change a little after an edge, and a word is taken at an edge where ready is high
    task automatic send_packet(input logic [15:0] words[$]);
        int waited;
        @(posedge hclk);
        for (int k = 0; k < words.size(); k++) begin
            #(DRIVE_DELAY_NS);
            while (in_gap_percent > 0 && $urandom_range(99) < in_gap_percent) begin
                host_in_valid = 1'b0;
                host_in_data = 16'($urandom());
                host_in_last = 1'($urandom());
                @(posedge hclk);
                #(DRIVE_DELAY_NS);
            end
            host_in_valid = 1'b1;
            host_in_data = words[k];
            host_in_last = (k == words.size() - 1);
            waited = 0;
            forever begin
                @(posedge hclk);
                if (edge_in_ready() === 1'b1 && edge_hrst_n() === 1'b1) break;

                // a host domain reset cuts the packet, and the rest is not sent
                if (edge_hrst_n() !== 1'b1) begin
                    packet_taken = k;
                    host_in_valid = 1'b0;
                    host_in_last = 1'b0;
                    return;
                end
                waited++;
                if (waited == inbound_timeout_cycles) begin
                    fail($sformatf("inbound word %0d of packet %04h not taken in %0d hclk cycles", k, words[0],
                                   waited));
                end
            end
        end
        packet_taken = words.size();
        #(DRIVE_DELAY_NS);
        host_in_valid = 1'b0;
        host_in_last = 1'b0;
    endtask

    task automatic write_registers(input int address, input logic [15:0] data[$]);
        logic [15:0] words[$];
        words.push_back(16'h1000 | 16'(address));
        foreach (data[k]) words.push_back(data[k]);
        send_packet(words);
        for (int k = 0; k < packet_taken - 1; k++) registers[address + k] = data[k];
    endtask

    task automatic write_configuration(input phase_model_t model, input logic [15:0] fft_shift,
                                       input logic [15:0] det_shift, input int length);
        logic [15:0] data[$];
        for (int k = 0; k < 4; k++) data.push_back(model.state.phase[16*k+:16]);
        for (int k = 0; k < 4; k++) data.push_back(model.state.diff1[16*k+:16]);
        for (int k = 0; k < 4; k++) data.push_back(model.state.diff2[16*k+:16]);
        for (int k = 0; k < 4; k++) data.push_back(model.state.diff3[16*k+:16]);
        data.push_back(fft_shift);
        data.push_back(det_shift);
        data.push_back(16'(length));
        data.push_back(16'(length >> 16));

        // unlisted addresses, which must be ignored
        for (int k = 12'h014; k < 12'h020; k++) data.push_back(16'($urandom()));
        for (int p = 0; p < CHANNELS; p++) begin
            data.push_back(model.offsets[p][15:0]);
            data.push_back(model.offsets[p][31:16]);
        end
        write_registers(0, data);
    endtask

    // a run's DET_SHIFT, written for 16 channels, keeps its headroom below the detector's saturation at 8,
    // where the FFT parts are half as large and FFT_SHIFT has no bit 3
    function automatic logic [15:0] det_shift_for(int det_shift, int fft_shift);
        int shift;
        if (CHANNELS == 16) return 16'(det_shift);
        shift = det_shift - 2 + 2 * ((fft_shift >> 3) & 1);
        return 16'(shift < 0 ? 0 : shift);
    endfunction

    function automatic phase_model_t random_model();
        phase_model_t model;
        model.load = 0;
        model.state.phase = {$urandom(), $urandom()};
        model.state.diff1 = {$urandom(), $urandom()};
        model.state.diff2 = {$urandom(), $urandom()};
        model.state.diff3 = {$urandom(), $urandom()};
        for (int p = 0; p < CHANNELS; p++) model.offsets[p] = $urandom();
        return model;
    endfunction

    // commit and the outcome the bench expects from it

    bit          armed_expected = 1'b0;
    bit          running_expected = 1'b0;
    bit          running_known = 1'b1;
    bit          first_profile_expected = 1'b0;
    longint      first_profile_count = 0;
    scale_set_t  scale_current;
    scale_set_t  scale_pending;
    bit          scale_pending_valid = 1'b0;
    longint      scale_pending_cycle = 0;
    int          rejects_since_status = 0;
    int          reason_expected = -1;
    longint      last_ack_cycle = 0;
    real         commit_taken_time = -1.0;

    task automatic commit(input logic [2:0] flags, input longint count, input int reason_for_test = -1);
        logic [15:0] words[$];
        int waited;
        int reason;
        longint counter;
        words = '{16'h2000 | 16'(flags), 16'(count), 16'(count >> 16), 16'(count >> 32)};
        send_packet(words);
        commit_taken_time = $realtime - DRIVE_DELAY_NS;
        waited = 0;
        do begin
            @(posedge hclk);
            waited++;
            if (waited == 5000) fail($sformatf("commit %0h not acknowledged in 5000 hclk cycles", flags));
        end while (edge_in_ready() !== 1'b1 && waited < 5000);
        last_ack_cycle = cycle;

        // expected outcome, in the order the specification checks it
        counter = epoch.spectrum_count();
        reason = 0;
        if (flags[2] && (armed_expected || running_expected)) begin
            reason = 3;
        end else if ((flags[0] || flags[2]) && model_waiting(counter)) begin
            reason = 2;
        end else if (flags[0] && !flags[2] && count <= counter) begin
            reason = 1;
        end
        if (reason_for_test >= 0 && reason != reason_for_test) begin
            fail($sformatf("bench set-up: commit meant to give reason %0d gives %0d", reason_for_test, reason));
        end
        note($sformatf("commit flags %03b count %0d at spectrum %0d: %s", flags, count, counter,
                       reason == 0 ? "accepted" : $sformatf("rejected, reason %0d", reason)));
        if (reason != 0) begin
            rejects_since_status++;
            reason_expected = reason;
            return;
        end
        if (flags[2]) begin
            armed_expected = 1'b1;
            running_expected = 1'b0;
            running_known = 1'b1;
            epoch.arm_taken = 1'b1;
            hrst_since_profile = 1'b0;
            hrsts_since_profile = 0;
            epoch.models.delete();
            epoch.models.push_back(model_from_registers(count));
            scale_current = scale_from_registers();
            scale_pending_valid = 1'b0;
            first_profile_expected = 1'b1;
            first_profile_count = count;
            pps_zero_expected = 1'b1;
            return;
        end
        if (flags[0]) epoch.models.push_back(model_from_registers(count));
        if (flags[1]) begin
            scale_pending = scale_from_registers();
            scale_pending_valid = 1'b1;
            scale_pending_cycle = cycle;
        end
    endtask

    // a request that meets a dump is answered after the trailer, by when the waiting phase model may
    // have loaded, so a clear waiting bit is taken from two spectra before its load count on
    function automatic bit model_loaded_by(longint counter);
        if (epoch.models.size() == 0 || !epoch.zero_known) return 1'b0;
        return counter >= epoch.models[epoch.models.size() - 1].load - 2;
    endfunction

    function automatic bit model_waiting(longint counter);
        if (epoch.models.size() == 0) return 1'b0;
        if (!epoch.zero_known) return 1'b1;
        return epoch.models[epoch.models.size() - 1].load > counter;
    endfunction

    // status requests and answers

    typedef struct packed {
        longint counter_low;
        bit     profile_leaving;
        int     profiles_before;
    } status_request_t;

    status_request_t status_requests[$];
    int  status_answers = 0;
    int  status_dropped = 0;
    int  status_truncated = 0;
    bit  status_kept_for_cut = 1'b0;
    int  expect_armed = -1;
    int  expect_running = -1;
    int  expect_waiting = -1;
    int  expect_valid = -1;
    int  last_rejected = -1;
    int  last_bad = -1;
    int  bad_since_status = 0;
    bit  lost_expected = 1'b0;
    int  status_lost = 0;
    int  lost_reports = 0;
    int  status_taken = 0;
    int  lost_flags_seen = 0;

    // record of one reset_requests case: each status request taken, and each packet with its start
    bit     case_record = 1'b0;
    real    take_times[$];
    bit     take_dropped[$];
    real    packet_starts[$];
    bit     packet_answers[$];
    bit     packet_cut[$];
    longint packet_counters[$];

    function automatic longint counter_now();
        return epoch.spectrum_count();
    endfunction

    task automatic request_status();
        logic [15:0] words[$];
        words = '{16'h3000};
        send_packet(words);
    endtask

    // status requests on consecutive hclk cycles, each word held until it is taken
    task automatic request_status_burst(input int count);
        int waited;
        @(posedge hclk);
        for (int k = 0; k < count; k++) begin
            #(DRIVE_DELAY_NS);
            host_in_valid = 1'b1;
            host_in_data = 16'h3000;
            host_in_last = 1'b1;
            waited = 0;
            do begin
                @(posedge hclk);
                waited++;
                if (waited == inbound_timeout_cycles) fail($sformatf("status request %0d of a burst not taken", k));
            end while ((edge_in_ready() !== 1'b1 || edge_hrst_n() !== 1'b1) && waited < inbound_timeout_cycles);
        end
        #(DRIVE_DELAY_NS);
        host_in_valid = 1'b0;
        host_in_last = 1'b0;
    endtask

    task automatic check_status(input int armed, input int running, input int waiting, input int valid);
        int answers;
        expect_armed = armed;
        expect_running = running;
        expect_waiting = waiting;
        expect_valid = valid;
        answers = status_answers;
        request_status();
        wait_for_status(answers + 1);
    endtask

    // a request that finds 15 unanswered ones is lost if all of them wait in the sample domain. That is known
    // only in the middle of a profile packet, where none can be taken and the trailer is still far off.
    function automatic void lose_status_request();
        if (packet_words.size() < 64 || packet_words.size() > PROFILE_WORDS - 64 || packet_words[0][31:28] != 4'h1) begin
            fail($sformatf("bench set-up: a status request meets %0d unanswered ones outside a profile packet",
                           status_requests.size()));
        end
        status_lost++;
        lost_expected = 1'b1;
        note("status request lost, 15 waiting");
    endfunction

    task automatic wait_for_status(input int answers);
        int waited;
        waited = 0;
        while (status_answers < answers) begin
            @(posedge hclk);
            waited++;
            if (waited == 20000) begin
                fail("status request not answered in 20000 hclk cycles");
                break;
            end
        end
    endtask

    // outbound ready

    int out_ready_percent = 100;
    bit out_ready_alternate = 1'b0;
    bit out_stall = 1'b0;
    int out_stall_max = 0;
    int out_stall_left = 0;

    // ready drops for hold_cycles each time a profile packet has the next count of hold_words out
    int hold_words[$];
    int hold_cycles = 40;
    int words_out = 0;
    bit profile_out = 1'b0;

    logic next_ready;

    always @(posedge hclk) begin
        if (edge_hrst_n() !== 1'b1) begin
            words_out = 0;
        end else if (edge_out_valid() === 1'b1 && host_out_ready === 1'b1) begin
            if (words_out == 0) profile_out = edge_out_type() == 4'h1;
            words_out = edge_out_last() ? 0 : words_out + 1;
        end
        if (profile_out && hold_words.size() > 0 && words_out == hold_words[0]) begin
            void'(hold_words.pop_front());
            out_stall_left = hold_cycles;
        end
        if (out_stall) begin
            next_ready = 1'b0;
        end else if (out_stall_left > 0) begin
            out_stall_left--;
            next_ready = 1'b0;
        end else if (out_ready_alternate) begin
            next_ready = !host_out_ready;
        end else if (out_ready_percent >= 100) begin
            next_ready = 1'b1;
        end else if ($urandom_range(99) < out_ready_percent) begin
            next_ready = 1'b1;
        end else begin
            next_ready = 1'b0;
            if (out_stall_max > 0 && $urandom_range(99) == 0) out_stall_left = $urandom_range(out_stall_max);
        end
        #(DRIVE_DELAY_NS);
        host_out_ready = next_ready;
    end

    // outbound monitor

    logic [31:0] packet_words[$];
    real         packet_start_time = 0.0;
    bit          srst_hit_packet = 1'b0;
    int          srst_cut_words = 0;
    real         srst_assert_time = -1.0e9;
    bit          monitor_armed = 1'b0;
    logic        previous_valid = 1'b0;
    logic        previous_ready = 1'b0;
    logic [31:0] previous_data = '0;
    logic        previous_last = 1'b0;
    logic        previous_hrst_n = 1'b0;
    int          profiles_done = 0;
    int          packets_done = 0;
    int          truncated_packets = 0;
    int          cut_packets = 0;
    bit          header_expected_after_hrst = 1'b0;

    always @(posedge hclk) begin
        if (edge_hrst_n() !== 1'b1) begin
            if (monitor_armed && edge_out_valid() !== 1'b0) fail("host_out_valid high during hrst_n");
            if (monitor_armed && edge_in_ready() !== 1'b0) fail("host_in_ready high during hrst_n");
            if (packet_words.size() > 0) begin
                cut_packets++;
                check_packet(1'b1);
                packet_words.delete();
            end
            if (monitor_armed && previous_hrst_n) hrsts_since_profile++;
            if (monitor_armed) hrst_since_profile = 1'b1;
            status_requests.delete();
            lost_expected = 1'b0;
            status_kept_for_cut = 1'b0;
            srst_hit_packet = 1'b0;
        end else if (monitor_armed) begin
            if (previous_hrst_n && previous_valid && !previous_ready) begin
                if (edge_out_valid() !== 1'b1 || edge_out_data() !== previous_data || edge_out_last() !== previous_last) begin
                    fail($sformatf("outbound word %08h changed or withdrawn before it was taken", previous_data));
                end
            end
            if (edge_out_valid() && host_out_ready) begin
                if (packet_words.size() == 0) packet_start_time = $realtime;

                // profiles come only after an arm. Words of a packet cut by srst_n may still leave just after it.
                if (packet_words.size() == 0 && edge_out_type() == 4'h1 && !epoch.arm_taken
                    && $realtime > srst_assert_time + 1000.0) begin
                    fail("profile packet from a block that was not armed since its sample domain reset");
                end
                packet_words.push_back(edge_out_data());
                if (edge_out_last()) begin
                    check_packet(1'b0);
                    packet_words.delete();
                    srst_hit_packet = 1'b0;
                end else if (packet_words.size() > PROFILE_WORDS) begin
                    fail($sformatf("outbound packet of %0d words without host_out_last", packet_words.size()));
                    packet_words.delete();
                end
            end
        end
        previous_valid = edge_out_valid();
        previous_ready = host_out_ready;
        previous_data = edge_out_data();
        previous_last = edge_out_last();
        previous_hrst_n = edge_hrst_n();
    end

    // a new epoch starts with every sample domain reset
    always @(negedge srst_n) begin
        previous_epoch = epoch;
        epoch = new();
        pps_zero_expected = 1'b0;
        srst_assert_time = $realtime;
        srst_cut_words = packet_words.size();
        lost_expected = 1'b0;
        if (packet_words.size() > 0) srst_hit_packet = 1'b1;

        // every status request whose packet is not leaving is dropped
        status_kept_for_cut = packet_words.size() > 0 ? packet_words[0][31:28] == 4'h2
                                                      : edge_out_valid() === 1'b1 && edge_out_type() == 4'h2;
        while (status_requests.size() > int'(status_kept_for_cut)) begin
            void'(status_requests.pop_back());
            status_dropped++;
        end
    end

    // inbound monitor

    logic [15:0] inbound_words[$];
    bit          commit_ready_check = 1'b0;
    int          srst_low_edges = 0;
    int          srst_fall_edges = 3;

    always @(negedge srst_n) srst_fall_edges = 0;

    // a request taken at the first or second hclk edge after srst_n falls is dropped, even where a short
    // reset has already ended by then
    always @(posedge hclk) begin
        srst_low_edges = (srst_n === 1'b0) ? srst_low_edges + 1 : 0;
        if (srst_fall_edges < 3) srst_fall_edges++;
        if (monitor_armed && srst_low_edges > 3 && edge_in_ready() !== 1'b0) fail("host_in_ready high during srst_n");
        if (edge_hrst_n() !== 1'b1) begin
            inbound_words.delete();
            commit_ready_check = 1'b0;
        end else begin
            if (commit_ready_check && edge_in_ready() !== 1'b0) begin
                fail("host_in_ready high in the cycle after a commit's last word");
            end
            commit_ready_check = 1'b0;
            if (host_in_valid && edge_in_ready()) begin
                inbound_words.push_back(host_in_data);
                if (host_in_last) begin
                    if (inbound_words[0][15:12] == 4'h2 && inbound_words.size() == 4) commit_ready_check = 1'b1;
                    if (inbound_words[0][15:12] == 4'h3 && inbound_words.size() == 1) status_taken++;
                    if (inbound_words[0][15:12] == 4'h3 && inbound_words.size() == 1 && case_record) begin
                        take_times.push_back($realtime);
                        take_dropped.push_back(srst_n !== 1'b1 || srst_fall_edges <= 2);
                    end
                    if (inbound_words[0][15:12] == 4'h3 && inbound_words.size() == 1
                        && (srst_n !== 1'b1 || srst_fall_edges <= 2)) begin
                        status_dropped++;
                        note("status request taken after srst_n fell, dropped");
                    end else if (inbound_words[0][15:12] == 4'h3 && inbound_words.size() == 1
                                 && status_requests.size() >= 15) begin
                        lose_status_request();
                    end else if (inbound_words[0][15:12] == 4'h3 && inbound_words.size() == 1) begin
                        status_request_t request;
                        request.counter_low = counter_now();
                        request.profile_leaving = packet_words.size() > 0 && packet_words[0][31:28] == 4'h1;
                        request.profiles_before = profiles_done;
                        status_requests.push_back(request);
                        if (request.profile_leaving) note("status request taken while a profile packet leaves");
                        else note("status request taken");
                    end
                    inbound_words.delete();
                end
            end
        end
    end

    // packet checks

    longint expected_words[4][1024];
    longint previous_first = -1;
    int     previous_length = 0;
    int     previous_number = -1;
    longint previous_capture_low = -1;
    bit     hrst_since_profile = 1'b0;
    int     hrsts_since_profile = 0;
    longint hrst_counter_low = 0;
    longint hrst_counter_high = 0;
    int     saturated_high = 0;
    int     saturated_low = 0;

    // figures
    longint folded_samples = 0;
    longint window_cycles = 0;
    real    longest_pause_us = 0.0;
    int     pauses_seen = 0;

    // golden comparison
    bit     golden_check = 1'b0;
    bit     golden_checked = 1'b0;
    longint golden_profile[4][1024];

    // covered phase model loads (a load count that lies inside a folded range)
    longint watch_load = -1;
    bit     watch_load_covered = 1'b0;

    // zero pair count written from outside the bench (run zero_saturation)
    localparam longint ZERO_COUNT_MAX = 64'hffff_ffff;
    bit     zero_preset_wanted = 1'b0;
    longint zero_preset = 0;
    longint zero_preset_cycle = -1;
    bit     zero_preset_seen = 1'b0;
    longint zero_preset_expected = 0;

    // an outer module calls this once it has written value into the count, between two sclk edges
    function automatic void take_zero_preset(longint value);
        zero_preset = value;
        zero_preset_cycle = cycle;
        note($sformatf("zero pair count preset to %08h after cycle %0d", value, cycle));
    endfunction

    // accumulator words written from outside the bench (run fold_bounds), each for the profile that it names
    typedef struct packed {
        int     parameter_index;
        int     address;
        longint value;
        int     profile;
    } fold_preset_t;

    fold_preset_t fold_presets[$];
    bit           fold_preset_wanted = 1'b0;
    int           fold_presets_taken = 0;

    // an outer module calls this once it has written every word of fold_presets, between two sclk edges
    function automatic void take_fold_presets();
        fold_preset_wanted = 1'b0;
        for (int k = fold_presets_taken; k < fold_presets.size(); k++) begin
            note($sformatf("%s word %0d preset to %08h for profile %0d", stokes_name(fold_presets[k].parameter_index),
                           fold_presets[k].address, 32'(fold_presets[k].value), fold_presets[k].profile));
        end
        fold_presets_taken = fold_presets.size();
    endfunction

    function automatic void check_packet(bit cut);
        int size;
        size = packet_words.size();
        packets_done++;
        if (case_record) begin
            packet_starts.push_back(packet_start_time);
            packet_answers.push_back(!cut && size == STATUS_WORDS && packet_words[0][31:28] == 4'h2
                                     && packet_words[size - 1][31:28] != 4'hF);
            packet_cut.push_back(cut);
            packet_counters.push_back(size > 2 ? longint'({packet_words[2][15:0], packet_words[1]}) : -1);
        end
        case (packet_words[0][31:28])
            4'h1: check_profile(cut);
            4'h2: check_status_packet(cut);
            default: fail($sformatf("outbound packet of %0d words starts with %08h, not a header", size, packet_words[0]));
        endcase
    endfunction

    function automatic void check_status_packet(bit cut);
        longint counter;
        int armed;
        int running;
        int waiting;
        int valid;
        int reason;
        int rejected;
        int bad;
        logic lost;
        status_request_t request;
        bit kept;
        longint counter_high;
        if (cut) return;
        kept = status_kept_for_cut;
        status_kept_for_cut = 1'b0;

        // a status packet leaving at a sample domain reset, or starting as the host side takes it, is closed by
        // a truncated trailer and answers nothing
        if (packet_words[packet_words.size() - 1][31:28] == 4'hF) begin
            status_truncated++;
            if (packet_words.size() > STATUS_WORDS || packet_words[packet_words.size() - 1][27] != 1'b1
                || packet_words[packet_words.size() - 1][15:0] != 16'(packet_words.size() - 1)) begin
                fail($sformatf("status packet of %0d words ends with %08h, not a truncated trailer for %0d words",
                               packet_words.size(), packet_words[packet_words.size() - 1], packet_words.size() - 1));
            end
            if (kept) begin
                void'(status_requests.pop_front());
            end else if (srst_assert_time < packet_start_time - 3.0 * HCLK_PERIOD_NS) begin
                fail("status packet truncated with no sample domain reset as it started");
            end
            note($sformatf("status packet truncated after %0d words", packet_words.size() - 1));
            return;
        end
        status_answers++;
        if (packet_words.size() != STATUS_WORDS) begin
            fail($sformatf("status packet of %0d words", packet_words.size()));
            return;
        end
        if (status_requests.size() == 0) begin
            fail("status packet without a request");
            return;
        end
        request = status_requests.pop_front();
        if (request.profile_leaving && profiles_done != request.profiles_before + 1) begin
            fail($sformatf("status answered after %0d profile packets, not right after the one leaving",
                           profiles_done - request.profiles_before));
        end
        if (!request.profile_leaving && profiles_done > request.profiles_before + 1) begin
            fail($sformatf("status answered after %0d profile packets", profiles_done - request.profiles_before));
        end
        counter = {packet_words[2][15:0], packet_words[1]};
        armed = packet_words[2][16];
        running = packet_words[2][17];
        waiting = packet_words[2][18];
        valid = packet_words[2][19];
        reason = packet_words[2][23:20];
        rejected = packet_words[2][31:24];
        bad = packet_words[3][15:0];
        lost = packet_words[3][16];
        note($sformatf("status: counter %0d armed %0d running %0d waiting %0d valid %0d reason %0d rejected %0d bad %0d lost %0d",
                       counter, armed, running, waiting, valid, reason, rejected, bad, lost));

        // a packet that srst_n found leaving and that still ends whole gives the count before the reset
        counter_high = kept ? previous_epoch.spectrum_count() + 2 : counter_now() + 2;
        if (counter < request.counter_low - 4 || counter > counter_high) begin
            fail($sformatf("status spectrum counter %0d outside %0d to %0d", counter, request.counter_low - 4,
                           counter_high));
        end
        if (expect_armed >= 0 && armed != expect_armed) fail($sformatf("status armed %0d, expected %0d", armed, expect_armed));
        if (expect_running >= 0 && running != expect_running) fail($sformatf("status running %0d, expected %0d", running, expect_running));
        if (expect_waiting >= 0 && waiting != expect_waiting && !(expect_waiting == 1 && model_loaded_by(counter))) begin
            fail($sformatf("status phase model waiting %0d, expected %0d", waiting, expect_waiting));
        end
        if (expect_valid >= 0 && valid != expect_valid) fail($sformatf("status phase model valid %0d, expected %0d", valid, expect_valid));
        if (last_rejected >= 0) begin
            int expected;
            expected = last_rejected + rejects_since_status;
            if (expected > 255) expected = 255;
            if (rejected != expected) fail($sformatf("status rejected commits %0d, expected %0d", rejected, expected));
        end
        if (reason_expected >= 0 && reason != reason_expected) begin
            fail($sformatf("status reason %0d, expected %0d", reason, reason_expected));
        end
        if (last_bad >= 0) begin
            int expected;
            expected = last_bad + bad_since_status;
            if (expected > 65535) expected = 65535;
            if (bad != expected) fail($sformatf("status bad packets %0d, expected %0d", bad, expected));
        end
        if (lost !== lost_expected) fail($sformatf("status lost-request flag %0d, expected %0d", lost, lost_expected));
        if (packet_words[3][31:17] !== '0) fail($sformatf("status word 3 is %08h, with bits above 16 set", packet_words[3]));
        if (lost_expected) lost_reports++;
        if (lost) lost_flags_seen++;
        lost_expected = 1'b0;
        last_rejected = kept ? -1 : rejected;
        last_bad = bad;
        rejects_since_status = 0;
        bad_since_status = 0;
        expect_armed = -1;
        expect_running = -1;
        expect_waiting = -1;
        expect_valid = -1;
    endfunction

    function automatic void check_profile(bit cut);
        Epoch source;
        int size;
        int data_words;
        int number;
        longint first;
        int fft_shift;
        int det_shift;
        int folded;
        longint skipped;
        longint alternation;
        longint zero_pairs;
        longint capture_low;
        longint capture_high;
        int mismatches;
        bit truncated;
        size = packet_words.size();
        truncated = 1'b0;

        // framing
        if (!cut && size != PROFILE_WORDS) begin
            truncated = 1'b1;
            truncated_packets++;
            if (packet_words[size - 1][31:28] != 4'hF || packet_words[size - 1][27] != 1'b1
                || packet_words[size - 1][15:0] != 16'(size - 1)) begin
                fail($sformatf("profile packet of %0d words ends with %08h, not a truncated trailer for %0d words",
                               size, packet_words[size - 1], size - 1));
            end
            if (!srst_hit_packet && srst_assert_time < packet_start_time - 500.0) begin
                fail($sformatf("profile packet truncated after %0d words with no sample domain reset", size - 1));
            end
            data_words = size - 1;
        end else if (!cut) begin
            if (packet_words[size - 1][31:28] != 4'hF || packet_words[size - 1][27] != 1'b0
                || packet_words[size - 1][15:0] != 16'(PROFILE_WORDS - 1)) begin
                fail($sformatf("profile trailer %08h, expected f00 01007 form with 4103 words", packet_words[size - 1]));
            end
            if (srst_hit_packet && srst_cut_words < PROFILE_WORDS - 64) begin
                fail($sformatf("profile packet ran to its end after a sample domain reset at word %0d", srst_cut_words));
            end
            data_words = size - 1;
        end else begin
            data_words = size;
        end
        if (data_words < 4) begin
            note($sformatf("profile packet of %0d words ended before its header was complete", size));
            return;
        end

        number = packet_words[0][23:0];
        first = {packet_words[2][15:0], packet_words[1]};
        fft_shift = packet_words[2][23:16];
        det_shift = packet_words[2][28:24];
        folded = packet_words[3][23:0];
        skipped = data_words > 4 ? packet_words[4] : -1;
        alternation = data_words > 5 ? packet_words[5] : -1;
        zero_pairs = data_words > 6 ? packet_words[6] : -1;
        note($sformatf("profile %0d: first %0d folded %0d skipped %0d fft_shift %0h det_shift %0d alternation %0d zero pairs %0d",
                       number, first, folded, skipped, fft_shift, det_shift, alternation, zero_pairs));
        if (cut) note("profile packet cut by hrst_n");
        if (truncated) note($sformatf("profile packet truncated after %0d words", size - 1));

        // a packet started after a sample domain reset belongs to the epoch that was running before it
        source = epoch;
        if (!epoch.zero_known || (srst_hit_packet && !cut)) source = previous_epoch;
        if (!source.zero_known) begin
            fail("profile packet from a block that was never started by a pps");
            return;
        end
        if (source.spectrum_end_cycle(first + folded - 1) < 0) begin
            fail($sformatf("profile %0d covers spectra %0d to %0d, which were never formed", number, first,
                           first + folded - 1));
            return;
        end

        // header against the bench's expectations
        if (first_profile_expected && hrst_since_profile) begin
            // a host domain reset that aborts the first sub-integration makes this one number 1
            if (number == 0) begin
                if (first < first_profile_count) fail($sformatf("first profile after arming starts at %0d, before the load count %0d", first, first_profile_count));
                if (first > hrst_counter_high + HRST_START_SPECTRA && first > first_profile_count) begin
                    fail($sformatf("first profile after arming and a host domain reset starts at %0d, after %0d", first,
                                   hrst_counter_high + HRST_START_SPECTRA));
                end
                if (skipped >= 0 && skipped != 0) fail($sformatf("first profile after arming skips %0d", skipped));
            end else if (number == 1) begin
                if (first < hrst_counter_low - 1 || first > hrst_counter_high + HRST_START_SPECTRA) begin
                    fail($sformatf("profile after a host domain reset starts at %0d, outside %0d to %0d", first,
                                   hrst_counter_low - 1, hrst_counter_high + HRST_START_SPECTRA));
                end
            end else begin
                fail($sformatf("profile number %0d after arming and a host domain reset", number));
            end
        end else if (first_profile_expected) begin
            if (number != 0) fail($sformatf("first profile after arming numbered %0d", number));
            if (first != first_profile_count) fail($sformatf("first profile after arming starts at %0d, not at the load count %0d", first, first_profile_count));
            if (skipped >= 0 && skipped != 0) fail($sformatf("first profile after arming skips %0d", skipped));
        end else if (hrst_since_profile) begin
            // each host domain reset can abort one sub-integration that gave no packet
            if (number < previous_number + 1 || number > previous_number + 1 + hrsts_since_profile) begin
                fail($sformatf("profile number %0d after %0d host domain resets, last seen %0d", number,
                               hrsts_since_profile, previous_number));
            end
            if (first < hrst_counter_low - 1 || first > hrst_counter_high + HRST_START_SPECTRA) begin
                fail($sformatf("profile after a host domain reset starts at %0d, outside %0d to %0d", first,
                               hrst_counter_low - 1, hrst_counter_high + HRST_START_SPECTRA));
            end
        end else begin
            if (number != previous_number + 1) fail($sformatf("profile number %0d after %0d", number, previous_number));
            if (first < previous_first + previous_length) fail($sformatf("profile starts at %0d, inside the previous one", first));
            if (skipped >= 0 && skipped != first - previous_first - previous_length) begin
                fail($sformatf("profile skipped count %0d, header counts give %0d", skipped,
                               first - previous_first - previous_length));
            end
        end
        if (skipped > longint'(source.zero_block) + first) begin
            fail($sformatf("profile %0d skips %0d spectra, more than the %0d blocks formed ahead of it since the sample domain reset",
                           number, skipped, longint'(source.zero_block) + first));
        end
        check_scale(fft_shift, det_shift, folded, first, source);

        // alternation errors and zero pairs since the previous header
        capture_low = source.spectrum_end_cycle(first + folded - 1);
        capture_high = capture_low + HEADER_LATENCY;
        if (alternation >= 0 && zero_pairs >= 0) begin
            longint after_low;
            longint after_high;
            longint alternation_low;
            longint alternation_high;
            longint zero_low;
            longint zero_high;
            after_high = (first_profile_expected || hrst_since_profile || previous_capture_low < 0) ? capture_low : previous_capture_low + HEADER_LATENCY;
            after_low = (first_profile_expected || hrst_since_profile || previous_capture_low < 0) ? -1 : previous_capture_low;
            alternation_low = (first_profile_expected || hrst_since_profile) ? 0 : source.events_between(1'b1, after_high, capture_low);
            alternation_high = source.events_between(1'b1, after_low, capture_high);
            zero_low = (first_profile_expected || hrst_since_profile) ? 0 : source.events_between(1'b0, after_high, capture_low);
            zero_high = source.events_between(1'b0, after_low, capture_high);

            // a preset count goes on from its value, and the count saturates at 2^32 - 1
            if (zero_preset_cycle >= 0 && zero_preset_cycle <= capture_high) begin
                if (zero_preset_cycle <= after_high || zero_preset_cycle > capture_low) begin
                    fail($sformatf("bench set-up: zero pair count preset at cycle %0d, not between cycles %0d and %0d",
                                   zero_preset_cycle, after_high, capture_low));
                end
                zero_low = zero_preset + source.events_between(1'b0, zero_preset_cycle, capture_low);
                zero_high = zero_preset + zero_high;
            end
            if (zero_low > ZERO_COUNT_MAX) zero_low = ZERO_COUNT_MAX;
            if (zero_high > ZERO_COUNT_MAX) zero_high = ZERO_COUNT_MAX;
            if (zero_preset_cycle >= 0 && zero_preset_cycle <= capture_high) begin
                note($sformatf("profile %0d follows the preset, bench counts %0d to %0d zero pairs", number, zero_low,
                               zero_high));
                zero_preset_cycle = -1;
                zero_preset_seen = 1'b1;
                zero_preset_expected = zero_low;
            end
            if (alternation < alternation_low || alternation > alternation_high) begin
                fail($sformatf("profile %0d alternation errors %0d, bench counts %0d to %0d", number, alternation,
                               alternation_low, alternation_high));
            end
            if (zero_pairs < zero_low || zero_pairs > zero_high) begin
                fail($sformatf("profile %0d zero pairs %0d, bench counts %0d to %0d", number, zero_pairs, zero_low,
                               zero_high));
            end
        end

        // accumulator words
        compute_profile(source, first, folded, fft_shift, det_shift);

        // clamp flags of the sub-integration
        if (packet_words[3][31:24] !== {detector_clamps_expected, fold_clamps_expected}) begin
            fail($sformatf("profile %0d clamp flags: detector %04b fold %04b, expected %04b %04b (V U Q I)", number,
                           packet_words[3][31:28], packet_words[3][27:24], detector_clamps_expected,
                           fold_clamps_expected));
        end else if (packet_words[3][31:24] != 8'h00) begin
            note($sformatf("profile %0d clamp flags: detector %04b fold %04b (V U Q I)", number, packet_words[3][31:28],
                           packet_words[3][27:24]));
        end
        for (int s = 0; s < 4; s++) begin
            for (int bound = 0; bound < 2; bound++) begin
                if (fold_sides[s] == 2'(1 << bound)) single_bound_seen[0][s][bound] = 1'b1;
                if (detector_sides[s] == 2'(1 << bound)) single_bound_seen[1][s][bound] = 1'b1;
            end
        end
        mismatches = 0;
        for (int w = HEADER_WORDS; w < data_words && w < PROFILE_WORDS - 1; w++) begin
            int address;
            int parameter_index;
            logic [31:0] expected;
            address = (w - HEADER_WORDS) / 4;
            parameter_index = (w - HEADER_WORDS) % 4;
            expected = 32'(expected_words[parameter_index][address]);
            if (expected == 32'h7fffffff) saturated_high++;
            if (expected == 32'h80000000) saturated_low++;
            if (packet_words[w] !== expected) begin
                mismatches++;
                if (mismatches <= 6) begin
                    fail($sformatf("profile %0d word %0d (bin %0d slot %0d %s): expected %08h got %08h", number, w,
                                   address / CHANNELS, address % CHANNELS, stokes_name(parameter_index), expected,
                                   packet_words[w]));
                end
            end
        end
        if (mismatches > 0) fail($sformatf("profile %0d: %0d of %0d accumulator words differ", number, mismatches,
                                           data_words - HEADER_WORDS));

        if (golden_check && !golden_checked) begin
            golden_checked = 1'b1;
            compare_golden_profile(number, data_words);
        end

        if (watch_load >= 0 && first < watch_load && watch_load < first + folded) watch_load_covered = 1'b1;

        // figures, over consecutive sub-integrations
        if (!cut && !truncated) begin
            longint start_cycle;
            folded_samples += 2 * CHANNELS * longint'(folded);
            start_cycle = source.spectrum_end_cycle(first - 1);
            window_cycles += source.spectrum_end_cycle(first + folded - 1) - start_cycle;
            if (!first_profile_expected && !hrst_since_profile && previous_first >= 0) begin
                real pause;
                pause = real'(first - previous_first - previous_length) * 2 * CHANNELS * sclk_period_ns / 1000.0;
                if (pause > longest_pause_us) longest_pause_us = pause;
                pauses_seen++;
            end
        end

        profiles_done++;
        previous_number = number;
        previous_first = first;
        previous_length = folded;
        previous_capture_low = capture_low;
        first_profile_expected = 1'b0;
        hrst_since_profile = 1'b0;
        hrsts_since_profile = 0;
        if (!running_known) begin
            running_known = 1'b1;
            running_expected = 1'b1;
            armed_expected = 1'b0;
        end
    endfunction

    function automatic string stokes_name(int index);
        case (index)
            0: return "I";
            1: return "Q";
            2: return "U";
            default: return "V";
        endcase
    endfunction

    function automatic void check_scale(int fft_shift, int det_shift, int folded, longint first, Epoch source);
        scale_set_t seen;
        longint start_cycle;
        seen.fft_shift = fft_shift;
        seen.det_shift = det_shift;
        seen.length = folded;
        start_cycle = source.spectrum_end_cycle(first - 1);
        if (scale_pending_valid && seen == scale_pending) begin
            scale_current = scale_pending;
            scale_pending_valid = 1'b0;
            return;
        end
        if (seen != scale_current) begin
            fail($sformatf("profile scale set fft_shift %0h det_shift %0d folded %0d, expected %0h %0d %0d",
                           fft_shift, det_shift, folded, scale_current.fft_shift, scale_current.det_shift,
                           scale_current.length));
            return;
        end
        if (scale_pending_valid && start_cycle > scale_pending_cycle + 4 * CHANNELS) begin
            fail($sformatf("profile from spectrum %0d still uses the scale set that a commit replaced", first));
        end
    endfunction

    // expected profile from the bench's record of the sample stream

    function automatic predictor_t predictor_at(Epoch source, longint count, output logic [15:0][31:0] offsets);
        phase_model_t model;
        predictor_t state;
        int index;
        index = -1;
        foreach (source.models[k]) if (source.models[k].load <= count) index = k;
        if (index < 0) begin
            fail($sformatf("spectrum %0d is folded before any phase model loads", count));
            offsets = '0;
            return '0;
        end
        model = source.models[index];
        state = model.state;
        offsets = model.offsets;
        for (longint n = model.load; n < count; n++) state = predictor_step(state);
        return state;
    endfunction

    function automatic void block_stokes(Epoch source, int block, int fft_shift, int det_shift,
                                         output longint stokes[CHANNELS][4], output int sides[CHANNELS][4]);
        channel_vector_t xr;
        channel_vector_t xi;
        channel_vector_t yr;
        channel_vector_t yi;
        stokes_vector_t values;
        int value_sides[4];
        for (int n = 0; n < MAX_CHANNELS; n++) begin
            xr[n] = 0;
            xi[n] = 0;
            yr[n] = 0;
            yi[n] = 0;
        end
        for (int n = 0; n < CHANNELS; n++) begin
            int history_xr[4];
            int history_xi[4];
            int history_yr[4];
            int history_yi[4];
            for (int t = 0; t < 4; t++) begin
                int index;
                index = (block - t) * CHANNELS + n;
                if (block - t < 0) begin
                    history_xr[t] = 0;
                    history_xi[t] = 0;
                    history_yr[t] = 0;
                    history_yi[t] = 0;
                end else begin
                    history_xr[t] = int'($signed(source.pair_x[index][15:8]));
                    history_xi[t] = int'($signed(source.pair_x[index][7:0]));
                    history_yr[t] = int'($signed(source.pair_y[index][15:8]));
                    history_yi[t] = int'($signed(source.pair_y[index][7:0]));
                end
            end
            xr[n] = filter_output(CHANNELS, n, history_xr, taps);
            xi[n] = filter_output(CHANNELS, n, history_xi, taps);
            yr[n] = filter_output(CHANNELS, n, history_yr, taps);
            yi[n] = filter_output(CHANNELS, n, history_yi, taps);
        end
        fft(CHANNELS, fft_shift, xr, xi);
        fft(CHANNELS, fft_shift, yr, yi);
        for (int p = 0; p < CHANNELS; p++) begin
            detect(xr[p], xi[p], yr[p], yi[p], det_shift, values);
            for (int s = 0; s < 4; s++) stokes[p][s] = values[s];
            detect_sides(xr[p], xi[p], yr[p], yi[p], det_shift, value_sides);
            for (int s = 0; s < 4; s++) sides[p][s] = value_sides[s];
        end
    endfunction

    // clamp flags of the expected profile, the bounds that each parameter met, and the first spectrum
    // of the sub-integration with a clamp (-1 for none)
    logic [3:0] fold_clamps_expected = '0;
    logic [3:0] detector_clamps_expected = '0;
    logic [1:0] fold_sides[4];
    logic [1:0] detector_sides[4];
    int         fold_clamp_first = -1;
    int         fold_clamp_slot = -1;
    int         detector_clamp_first = -1;

    // delivered values and sums exactly on the upper (bit 0) and lower (bit 1) bound, without a clamp
    logic [1:0] detector_exact[4];
    logic [1:0] fold_exact[4];

    // profiles whose clamps of one parameter all lie at one bound, by unit (fold, detector), parameter and
    // bound (upper, lower)
    bit         single_bound_seen[2][4][2];

    function automatic void compute_profile(Epoch source, longint first, int length, int fft_shift, int det_shift);
        longint stokes[CHANNELS][4];
        int sides[CHANNELS][4];
        logic [15:0][31:0] offsets;
        predictor_t state;
        for (int s = 0; s < 4; s++) for (int a = 0; a < 1024; a++) expected_words[s][a] = 0;
        foreach (fold_presets[k]) begin
            if (fold_presets[k].profile == profiles_done) begin
                expected_words[fold_presets[k].parameter_index][fold_presets[k].address] = fold_presets[k].value;
            end
        end
        fold_clamps_expected = '0;
        detector_clamps_expected = '0;
        fold_clamp_first = -1;
        fold_clamp_slot = -1;
        detector_clamp_first = -1;
        for (int s = 0; s < 4; s++) begin
            fold_sides[s] = '0;
            detector_sides[s] = '0;
            detector_exact[s] = '0;
            fold_exact[s] = '0;
        end
        for (longint n = first; n < first + length; n++) begin
            block_stokes(source, int'(source.zero_block + n), fft_shift, det_shift, stokes, sides);
            state = predictor_at(source, n, offsets);
            for (int p = 0; p < CHANNELS; p++) begin
                int address;
                address = phase_bin(state.phase, offsets[p], CHANNELS) * CHANNELS + p;
                for (int s = 0; s < 4; s++) begin
                    take_clamp(1'b0, s, clamp_side(expected_words[s][address] + stokes[p][s], 32), int'(n - first), p);
                    take_clamp(1'b1, s, sides[p][s], int'(n - first), p);
                    if (sides[p][s] == 0 && stokes[p][s] == DETECTOR_HIGH) detector_exact[s][0] = 1'b1;
                    if (sides[p][s] == 0 && stokes[p][s] == -DETECTOR_HIGH - 1) detector_exact[s][1] = 1'b1;
                    if (expected_words[s][address] + stokes[p][s] == 64'sd2147483647) fold_exact[s][0] = 1'b1;
                    if (expected_words[s][address] + stokes[p][s] == -64'sd2147483648) fold_exact[s][1] = 1'b1;
                end
                for (int s = 0; s < 4; s++) expected_words[s][address] = fold_add(expected_words[s][address], stokes[p][s]);
            end
        end
    endfunction

    function automatic void take_clamp(bit detector, int parameter_index, int side, int spectrum, int slot);
        if (side == 0) return;
        if (detector) begin
            detector_clamps_expected[parameter_index] = 1'b1;
            detector_sides[parameter_index][side < 0] = 1'b1;
            if (detector_clamp_first < 0) detector_clamp_first = spectrum;
        end else begin
            fold_clamps_expected[parameter_index] = 1'b1;
            fold_sides[parameter_index][side < 0] = 1'b1;
            if (fold_clamp_first < 0) begin
                fold_clamp_first = spectrum;
                fold_clamp_slot = slot;
            end
        end
    endfunction

    // golden vectors from the reference model

    localparam string GOLDEN = CHANNELS == 8 ? "tests/cases/golden_c8/" : "tests/cases/golden_c16/";

    logic [23:0] golden_stokes[0:4095];
    logic [7:0]  golden_bins[0:8191];
    int          golden_blocks = 0;
    int          golden_bins_count = 0;
    int          golden_fft_shift = 0;
    int          golden_det_shift = 0;
    int          golden_start_cycle = 0;
    int          golden_pps_cycle = 0;
    int          golden_zero_block = 0;
    int          golden_alternation = 0;
    int          golden_zero_pairs = 0;
    phase_model_t golden_model;
    longint      golden_load = 0;
    int          golden_length = 0;

    function automatic bit read_golden_parameters();
        int file;
        string line;
        string name;
        logic [63:0] value;
        int fields;
        int found;
        found = 0;
        file = $fopen({GOLDEN, "params.txt"}, "r");
        if (file == 0) begin
            fail({"cannot open ", GOLDEN, "params.txt"});
            return 1'b0;
        end
        while ($fgets(line, file) > 0) begin
            if (line.len() == 0 || line[0] == "#") continue;
            fields = $sscanf(line, "%s %h", name, value);
            if (fields != 2) continue;
            found++;
            if (name == "fft_shift") golden_fft_shift = int'(value);
            if (name == "det_shift") golden_det_shift = int'(value);
            if (name == "phase") golden_model.state.phase = value;
            if (name == "diff1") golden_model.state.diff1 = value;
            if (name == "diff2") golden_model.state.diff2 = value;
            if (name == "diff3") golden_model.state.diff3 = value;
            for (int p = 0; p < CHANNELS; p++) if (name == $sformatf("offset_%0d", p)) golden_model.offsets[p] = value[31:0];
        end
        $fclose(file);

        // the counts are decimal
        file = $fopen({GOLDEN, "params.txt"}, "r");
        while ($fgets(line, file) > 0) begin
            longint number;
            if (line.len() == 0 || line[0] == "#") continue;
            fields = $sscanf(line, "%s %d", name, number);
            if (fields != 2) continue;
            if (name == "channels" && number != CHANNELS) fail($sformatf("golden vectors are for %0d channels", number));
            if (name == "cycles") golden_cycles = int'(number);
            if (name == "blocks") golden_blocks = int'(number);
            if (name == "start_cycle") golden_start_cycle = int'(number);
            if (name == "pps_cycle") golden_pps_cycle = int'(number);
            if (name == "spectrum_zero_block") golden_zero_block = int'(number);
            if (name == "alternation_errors") golden_alternation = int'(number);
            if (name == "zero_pairs") golden_zero_pairs = int'(number);
            if (name == "bins_count") golden_bins_count = int'(number);
        end
        $fclose(file);
        if (found < 8 + CHANNELS || golden_cycles == 0 || golden_blocks == 0 || golden_bins_count == 0) begin
            fail({GOLDEN, "params.txt is incomplete"});
            return 1'b0;
        end
        if (golden_cycles > 4096 || golden_blocks * CHANNELS * 6 > 4096 || golden_bins_count * CHANNELS > 8192) begin
            fail("golden vectors larger than the bench's tables");
            return 1'b0;
        end
        for (int k = 0; k < 4096; k++) golden_bus[k] = '0;
        $readmemh({GOLDEN, "samples.hex"}, golden_bus);
        $readmemh({GOLDEN, "stokes.hex"}, golden_stokes);
        $readmemh({GOLDEN, "bins.hex"}, golden_bins);
        return 1'b1;
    endfunction

    // the reference transcription against the model's own vectors
    function automatic void anchor_reference();
        longint stokes[CHANNELS][4];
        int sides[CHANNELS][4];
        predictor_t state;
        int differences;
        differences = 0;
        if (epoch.start_cycle - golden_base != golden_start_cycle) begin
            fail($sformatf("bench sample model starts at golden cycle %0d, model %0d", epoch.start_cycle - golden_base,
                           golden_start_cycle));
        end
        if (epoch.pps_cycle - golden_base != golden_pps_cycle) begin
            fail($sformatf("bench pps at golden cycle %0d, model %0d", epoch.pps_cycle - golden_base, golden_pps_cycle));
        end
        if (epoch.zero_block != golden_zero_block) begin
            fail($sformatf("bench spectrum zero block %0d, model %0d", epoch.zero_block, golden_zero_block));
        end
        if (epoch.events_between(1'b1, -1, golden_base + golden_cycles) != golden_alternation
            || epoch.events_between(1'b0, -1, golden_base + golden_cycles) != golden_zero_pairs) begin
            fail("bench alternation or zero pair count differs from the model's");
        end
        for (int m = 0; m < golden_blocks; m++) begin
            block_stokes(epoch, m, golden_fft_shift, golden_det_shift, stokes, sides);
            for (int p = 0; p < CHANNELS; p++) begin
                int line;
                line = (m * CHANNELS + p) * 6;
                if (golden_stokes[line] != 24'(m) || golden_stokes[line + 1] != 24'(p)) begin
                    fail($sformatf("stokes.hex line %0d is not block %0d slot %0d", m * CHANNELS + p, m, p));
                    return;
                end
                for (int s = 0; s < 4; s++) begin
                    if (24'(stokes[p][s]) != golden_stokes[line + 2 + s]) begin
                        differences++;
                        if (differences <= 4) fail($sformatf("reference Stokes %s of block %0d slot %0d is %06h, model %06h",
                                                             stokes_name(s), m, p, 24'(stokes[p][s]), golden_stokes[line + 2 + s]));
                    end
                end
            end
        end
        state = golden_model.state;
        for (int n = 0; n < golden_bins_count; n++) begin
            for (int p = 0; p < CHANNELS; p++) begin
                if (phase_bin(state.phase, golden_model.offsets[p], CHANNELS) != int'(golden_bins[n * CHANNELS + p])) begin
                    differences++;
                    if (differences <= 8) fail($sformatf("reference bin of step %0d slot %0d is %0d, model %0d", n, p,
                                                         phase_bin(state.phase, golden_model.offsets[p], CHANNELS),
                                                         golden_bins[n * CHANNELS + p]));
                end
            end
            state = predictor_step(state);
        end
        anchor_predictor();
        note($sformatf("reference transcription against the model's vectors: %0d differences", differences));
    endfunction

    // the one-second polynomial's registers, for the device
    task automatic read_predictor_registers(output predictor_t state);
        int file;
        string line;
        logic [63:0] value;
        int found;
        found = 0;
        state = '0;
        file = $fopen({GOLDEN, "predictor.txt"}, "r");
        if (file == 0) begin
            fail({"cannot open ", GOLDEN, "predictor.txt"});
            return;
        end
        while ($fgets(line, file) > 0) begin
            if ($sscanf(line, "phase %h", value) == 1) begin state.phase = value; found++; end
            if ($sscanf(line, "diff1 %h", value) == 1) begin state.diff1 = value; found++; end
            if ($sscanf(line, "diff2 %h", value) == 1) begin state.diff2 = value; found++; end
            if ($sscanf(line, "diff3 %h", value) == 1) begin state.diff3 = value; found++; end
        end
        $fclose(file);
        if (found != 4) fail({GOLDEN, "predictor.txt lacks a register"});
    endtask

    // the one-second polynomial, stepped in full
    function automatic void anchor_predictor();
        int file;
        string line;
        predictor_t state;
        logic [63:0] value;
        longint step;
        longint done;
        int checked;
        checked = 0;
        file = $fopen({GOLDEN, "predictor.txt"}, "r");
        if (file == 0) begin
            fail({"cannot open ", GOLDEN, "predictor.txt"});
            return;
        end
        state = '0;
        done = 0;
        while ($fgets(line, file) > 0) begin
            if ($sscanf(line, "phase %h", value) == 1) state.phase = value;
            if ($sscanf(line, "diff1 %h", value) == 1) state.diff1 = value;
            if ($sscanf(line, "diff2 %h", value) == 1) state.diff2 = value;
            if ($sscanf(line, "diff3 %h", value) == 1) state.diff3 = value;
            if ($sscanf(line, "step %d %h", step, value) == 2) begin
                while (done < step) begin
                    state = predictor_step(state);
                    done++;
                end
                checked++;
                if (state.phase != value) fail($sformatf("reference phase after %0d steps is %016h, model %016h", step,
                                                         state.phase, value));
            end
        end
        $fclose(file);
        if (checked == 0) fail({GOLDEN, "predictor.txt has no steps"});
    endfunction

    // the device's first profile against a fold of the model's Stokes values and bins
    function automatic void compare_golden_profile(int number, int data_words);
        int differences;
        for (int s = 0; s < 4; s++) for (int a = 0; a < 1024; a++) golden_profile[s][a] = 0;
        for (int k = 0; k < golden_length; k++) begin
            int block;
            block = golden_zero_block + int'(golden_load) + k;
            if (block >= golden_blocks || k >= golden_bins_count) begin
                fail("golden vectors too short for the folded range");
                return;
            end
            for (int p = 0; p < CHANNELS; p++) begin
                int address;
                address = int'(golden_bins[k * CHANNELS + p]) * CHANNELS + p;
                for (int s = 0; s < 4; s++) begin
                    golden_profile[s][address] = fold_add(golden_profile[s][address],
                                                          longint'($signed(golden_stokes[(block * CHANNELS + p) * 6 + 2 + s])));
                end
            end
        end
        differences = 0;
        for (int w = HEADER_WORDS; w < data_words && w < PROFILE_WORDS - 1; w++) begin
            logic [31:0] expected;
            expected = 32'(golden_profile[(w - HEADER_WORDS) % 4][(w - HEADER_WORDS) / 4]);
            if (packet_words[w] !== expected) begin
                differences++;
                if (differences <= 4) fail($sformatf("golden profile word %0d: model %08h device %08h", w, expected,
                                                     packet_words[w]));
            end
            if (expected !== 32'(expected_words[(w - HEADER_WORDS) % 4][(w - HEADER_WORDS) / 4])) begin
                fail($sformatf("golden profile word %0d: model %08h bench reference %08h", w, expected,
                               32'(expected_words[(w - HEADER_WORDS) % 4][(w - HEADER_WORDS) / 4])));
            end
        end
        if (packet_words[5] != golden_alternation || packet_words[6] != golden_zero_pairs) begin
            fail($sformatf("golden profile counts %0d alternation errors and %0d zero pairs, model %0d and %0d",
                           packet_words[5], packet_words[6], golden_alternation, golden_zero_pairs));
        end
        note($sformatf("golden profile %0d: %0d words differ from the model's fold", number, differences));
    endfunction

    // resets

    // with judge_cut, a packet that the reset cuts is judged as the profile it was, the first after an arm
    // included, and the caller clears first_profile_expected once it has closed
    task automatic pulse_srst(input int hold_cycles, input bit first_y = 1'b0, input bit golden = 1'b0,
                              input int idle_cycles = 2, input bit judge_cut = 1'b0);
        @(posedge sclk);
        #(sclk_period_ns * 0.3);
        srst_n = 1'b0;
        armed_expected = 1'b0;
        running_expected = 1'b0;
        running_known = 1'b1;
        if (!judge_cut) first_profile_expected = 1'b0;
        last_rejected = -1;
        reason_expected = -1;
        repeat (hold_cycles) @(posedge sclk);
        @(negedge sclk);
        if (golden) begin
            golden_request = 1'b1;
            golden_index = 0;
            golden_base = -1;
        end else begin
            // the sample domain leaves reset at the second sclk edge after the release, so the
            // first sample that it can take is the one at the third edge
            force_pol_value = first_y;
            force_idle_cycles = idle_cycles;
            force_pol_request = 1'b1;
        end
        @(negedge sclk);
        srst_n = 1'b1;
    endtask

    // srst_n low for exactly two sclk periods, from offset_ns after an hclk edge; the bus is idle until the
    // third sclk edge after the release. A packet that the pulse cuts is judged as the profile it was, the
    // first after an arm included.
    task automatic pulse_srst_shortest(input real offset_ns);
        @(posedge hclk);
        #(offset_ns);
        force_pol_value = 1'b0;
        force_idle_cycles = 6;
        force_pol_request = 1'b1;
        srst_n = 1'b0;
        armed_expected = 1'b0;
        running_expected = 1'b0;
        running_known = 1'b1;
        last_rejected = -1;
        reason_expected = -1;
        #(2.0 * sclk_period_ns);
        srst_n = 1'b1;
    endtask

    task automatic pulse_hrst(input int hold_cycles, input bit access_after = 1'b1);
        @(posedge hclk);
        #(HCLK_PERIOD_NS * 0.37);
        hrst_n = 1'b0;
        hrst_counter_low = counter_now();
        last_rejected = -1;
        last_bad = -1;
        reason_expected = -1;
        repeat (hold_cycles) @(posedge hclk);
        @(negedge hclk);
        hrst_n = 1'b1;
        hrst_counter_high = counter_now();

        // a word offered in the first cycle after the reset
        if (access_after) check_status(-1, -1, -1, -1);
    endtask

    // the first sample after reset comes after a few idle cycles here; the srst run puts it in the first cycle
    // that the sample domain can take it
    task automatic power_up(input bit first_y = 1'b0, input int idle_cycles = 3);
        host_in_valid = 1'b0;
        host_in_data = '0;
        host_in_last = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        smp_valid = 1'b0;
        smp_pol = 1'b0;
        smp_pps = 1'b0;
        smp_data = '0;
        srst_n = 1'b0;
        hrst_n = 1'b0;
        for (int k = 0; k < 4096; k++) registers[k] = '0;
        scale_current = scale_from_registers();
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        hrst_n = 1'b1;
        monitor_armed = 1'b1;
        @(negedge sclk);
        force_pol_value = first_y;
        force_idle_cycles = idle_cycles;
        force_pol_request = 1'b1;
        @(negedge sclk);
        srst_n = 1'b1;
        last_rejected = 0;
        last_bad = 0;
        reason_expected = 0;
    endtask

    // arming: the pps follows the acknowledge by more than a microsecond and the clear after reset
    task automatic arm(input longint count, input logic [2:0] flags = 3'b111);
        phase_name = "arm";
        commit(flags, count);
        #1500;
        while (epoch.start_cycle < 0 || cycle - epoch.start_cycle < 800) @(posedge sclk);
        pps_request = 1'b1;
        running_known = 1'b0;
        wait_pps();
    endtask

    task automatic wait_pps();
        int waited;
        waited = 0;
        while (!epoch.zero_known) begin
            @(posedge sclk);
            waited++;
            if (waited == 1000) begin
                fail("pps never reached the sample model");
                break;
            end
        end
    endtask

    task automatic wait_profiles(input int count, input real limit_us = 400.0);
        int target;
        real deadline;
        target = profiles_done + count;
        deadline = $realtime + limit_us * 1000.0;
        while (profiles_done < target) begin
            @(posedge hclk);
            if ($realtime > deadline) begin
                fail($sformatf("waited %0.0f us for %0d profile packets, saw %0d", limit_us, count,
                               count - (target - profiles_done)));
                break;
            end
        end
    endtask

    // wait until a profile packet has this many words out
    task automatic wait_packet_words(input int words, input real limit_us = 400.0);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        while (!(packet_words.size() >= words && packet_words[0][31:28] == 4'h1)) begin
            @(posedge hclk);
            if ($realtime > deadline) begin
                fail($sformatf("no profile packet reached word %0d in %0.0f us", words, limit_us));
                break;
            end
        end
    endtask

    task automatic standard_start(input int length, input longint count, input int fft_shift, input int det_shift);
        power_up();
        phase_name = "configure";
        write_configuration(random_model(), 16'(fft_shift), det_shift_for(det_shift, fft_shift), length);
        arm(count);
    endtask

    // runs

    task automatic run_workload();
        standard_start(16, 0, 4'b0101, 9);
        phase_name = "workload";
        wait_profiles(5, 600.0);
        if (pauses_seen < 3 || window_cycles == 0) fail("workload saw too few consecutive sub-integrations");
        $display("FIGURE samples_per_cycle %0.4f", window_cycles > 0 ? real'(folded_samples) / real'(window_cycles) : 0.0);
        $display("FIGURE dump_us %0.3f", longest_pause_us);
        $display("FIGURE cycles %0d", cycle);
    endtask

    task automatic run_golden();
        longint pps_limit;
        if (!read_golden_parameters()) return;
        power_up();
        phase_name = "configure";
        write_configuration(golden_model, 16'(golden_fft_shift), 16'(golden_det_shift), 16);
        golden_length = 16;

        // the model's stream starts with the end of a sample domain reset
        phase_name = "golden";
        repeat (100) @(posedge sclk);
        pulse_srst(4, 1'b0, 1'b1);
        golden_load = 10;
        golden_model.load = golden_load;
        commit(3'b111, golden_load);

        // an arm within a microsecond of the pps would leave the count free
        pps_limit = golden_base + golden_pps_cycle - longint'(1000.0 / sclk_period_ns) - 2;
        if (golden_base < 0 || last_ack_cycle > pps_limit) begin
            fail($sformatf("arm acknowledged at cycle %0d, later than the golden stream allows (%0d)", last_ack_cycle,
                           pps_limit));
        end
        running_known = 1'b0;
        golden_check = 1'b1;
        wait_pps();
        while (golden_active) @(posedge sclk);
        repeat (2) @(posedge sclk);
        anchor_reference();
        wait_profiles(2);
        if (!golden_checked) fail("no profile was compared with the golden vectors");
    endtask

    task automatic run_gaps();
        power_up();
        gap_percent = 12;
        gap_burst_max = 4;
        phase_name = "configure";
        write_configuration(random_model(), 16'b1010, det_shift_for(3, 4'b1010), 8);
        arm(1);
        phase_name = "gaps";
        wait_profiles(2);

        // each header word waits on the bus while the profile FIFO fills behind it
        hold_words = '{1, 2, 3, 4, 5, 6};
        gap_burst_max = 9;
        wait_profiles(2);
        if (hold_words.size() != 0) fail("bench set-up: header holds not all applied");
        if (epoch.zero_cycles.size() < 20) fail("gaps run inserted too few zero pairs");
    endtask

    task automatic run_alternation();
        power_up(1'b1);
        phase_name = "configure";
        write_configuration(random_model(), 16'b0011, det_shift_for(12, 4'b0011), 8);
        arm(2);
        phase_name = "alternation";
        for (int k = 0; k < 4; k++) begin
            repeat ($urandom_range(30, 200)) @(posedge sclk);
            lose_y_request = 1;
            repeat ($urandom_range(30, 200)) @(posedge sclk);
            lose_x_request = 1;
        end
        wait_profiles(1);
        for (int k = 0; k < 6; k++) begin
            repeat ($urandom_range(100, 2000)) @(posedge sclk);
            if (k % 2 == 0) lose_y_request = 1;
            else lose_x_request = 1;
        end
        wait_profiles(2);
        if (epoch.alternation_cycles.size() < 10) fail("alternation run produced too few alternation errors");
    endtask

    // 2^32 zero pairs take about 110 s of samples, so an outer module presets the count a few
    // pairs below the top before a gap of 40 cycles. Without that module the run fails.
    task automatic run_zero_saturation();
        int waited;
        standard_start(8, 0, 4'b0000, 9);
        phase_name = "before the preset";
        wait_profiles(1);

        phase_name = "preset";
        zero_preset_wanted = 1'b1;
        waited = 0;
        while (zero_preset_cycle < 0 && waited < 100) begin
            @(negedge sclk);
            waited++;
        end
        if (zero_preset_cycle < 0) begin
            fail("bench set-up: no outer module preset the zero pair count");
            return;
        end
        gap_remaining = 40;

        phase_name = "after the gap";
        wait_profiles(2);
        if (!zero_preset_seen) fail("bench set-up: no profile header followed the preset");
        else if (zero_preset_expected != ZERO_COUNT_MAX) fail("bench set-up: the preset and the gap stay below saturation");
    endtask

    // 256 full-scale updates reach only 2^31 - 256, so an outer module presets word 0 of each parameter during a
    // dump, which the next sub-integration of one spectrum then updates once. The first pattern gives positive
    // Q, U and V in every slot and the second negative ones, and I is positive in both. Without that module the
    // run fails.
    localparam logic [15:0] BOUND_POSITIVE_X = {8'sd40, 8'sd20};
    localparam logic [15:0] BOUND_POSITIVE_Y = {8'sd20, -8'sd10};
    localparam logic [15:0] BOUND_NEGATIVE_X = {8'sd20, -8'sd10};
    localparam logic [15:0] BOUND_NEGATIVE_Y = {-8'sd40, 8'sd30};

    task automatic run_fold_bounds();
        phase_model_t model;
        power_up();
        constant_data = 1'b1;
        constant_x = BOUND_POSITIVE_X;
        constant_y = BOUND_POSITIVE_Y;
        phase_name = "configure";
        model = random_model();
        model.state.phase = '0;
        model.state.diff1 = '0;
        model.state.diff2 = '0;
        model.state.diff3 = '0;
        for (int p = 0; p < CHANNELS; p++) model.offsets[p] = '0;
        write_configuration(model, 16'b0000, det_shift_for(9, 4'b0000), 1);
        arm(0);

        // the exact bound, then one beyond it, for each pattern. The words are preset during the dump of the
        // profile before, and each profile is judged once it has arrived.
        for (int step = 0; step <= 4; step++) begin
            longint stokes[CHANNELS][4];
            int sides[CHANNELS][4];
            int waited;
            bit beyond;
            bit negative;
            if (step < 4) begin
                beyond = step % 2 == 1;
                negative = step >= 2;
                phase_name = $sformatf("%s %s", negative ? "lower bound" : "upper bound", beyond ? "passed" : "met");
                wait_packet_words(HEADER_WORDS);
                constant_x = negative ? BOUND_NEGATIVE_X : BOUND_POSITIVE_X;
                constant_y = negative ? BOUND_NEGATIVE_Y : BOUND_POSITIVE_Y;

                // the steady values of slot 0 under the new pattern, which all later spectra repeat
                wait_packet_words(2000);
                block_stokes(epoch, epoch.blocks() - 1, 0, scale_current.det_shift, stokes, sides);
                for (int s = 0; s < 4; s++) begin
                    fold_preset_t preset;
                    longint bound;
                    if ((s == 0 || !negative) ? stokes[0][s] <= 0 : stokes[0][s] >= 0) begin
                        fail($sformatf("bench set-up: %s of slot 0 is %0d", stokes_name(s), stokes[0][s]));
                    end
                    bound = (s > 0 && negative) ? -64'sd2147483648 - beyond : 64'sd2147483647 + beyond;
                    preset.parameter_index = s;
                    preset.address = 0;
                    preset.value = bound - stokes[0][s];
                    preset.profile = profiles_done + 1;
                    fold_presets.push_back(preset);
                end
                fold_preset_wanted = 1'b1;
                waited = 0;
                while (fold_preset_wanted && waited < 100) begin
                    @(negedge sclk);
                    waited++;
                end
                if (fold_preset_wanted) begin
                    fail("bench set-up: no outer module preset the accumulator words");
                    return;
                end
            end
            wait_profiles(1);

            // the profile just judged is the one that the previous step preset
            if (step > 0) begin
                beyond = (step - 1) % 2 == 1;
                negative = step - 1 >= 2;
                if (fold_clamps_expected != (beyond ? 4'b1111 : 4'b0000) || detector_clamps_expected != 4'b0000) begin
                    fail($sformatf("bench set-up: profile %0d gives clamp flags %04b %04b", previous_number,
                                   detector_clamps_expected, fold_clamps_expected));
                end
                for (int s = 0; s < 4; s++) begin
                    if (!beyond && fold_exact[s] != ((s > 0 && negative) ? 2'b10 : 2'b01)) begin
                        fail($sformatf("bench set-up: %s of profile %0d does not end on its bound", stokes_name(s),
                                       previous_number));
                    end
                end
            end
        end
    endtask

    // phase models a few units below a bin edge, so that the spectrum at which the bin changes
    // depends on every bit of the loaded registers
    task automatic run_phase_edge();
        phase_model_t model;
        power_up();
        phase_name = "configure";
        model = random_model();
        model.state.phase = {6'd37, 58'd0} - 64'd5;
        model.state.diff1 = 64'd256;
        model.state.diff2 = '0;
        model.state.diff3 = '0;
        for (int p = 0; p < CHANNELS; p++) model.offsets[p] = '0;
        write_configuration(model, 16'b0000, det_shift_for(9, 4'b0000), 12);
        arm(0);
        phase_name = "rising to the edge";
        wait_profiles(1);

        // a large negative second difference turns the phase back before the edge, which it would
        // reach by spectrum 5 if any word of that difference were lost
        phase_name = "turned back";
        model = random_model();
        model.state.phase = {6'd12, 58'd0} - 64'd40;
        model.state.diff1 = 64'd2048;
        model.state.diff2 = {16'hffff, 48'd0};
        model.state.diff3 = '0;
        for (int p = 0; p < CHANNELS; p++) model.offsets[p] = '0;
        write_configuration(model, 16'b0000, det_shift_for(9, 4'b0000), 12);
        pulse_srst(4);
        check_status(0, 0, 0, 0);
        arm(0);
        phase_name = "after the turn";
        wait_profiles(1);

        // the phase steps by 2^-32 turn a spectrum, so slot p reaches a bin edge at spectrum 4 + q, where q
        // is the low word of its offset. The high word moves each slot by whole bins.
        phase_name = "offset edges";
        model = random_model();
        model.state.phase = {32'({6'd21, 26'd0} - 32'd4), 32'd0};
        model.state.diff1 = 64'd1 << 40;
        model.state.diff2 = '0;
        model.state.diff3 = '0;
        for (int p = 0; p < CHANNELS; p++) model.offsets[p] = {6'(p), 10'd0, 16'(1 + p % 11)};
        write_configuration(model, 16'b0000, det_shift_for(9, 4'b0000), 16);
        pulse_srst(4);
        check_status(0, 0, 0, 0);
        arm(0);
        phase_name = "across the offset edges";
        wait_profiles(1);

        // the phase starts 6.5 steps below the wrap and steps 1/16 bin a spectrum, so that the first seven
        // spectra of the sub-integration fold into bin 63 and the last into bin 0. The dump then reads first
        // the words that the last read-modify-writes hit.
        phase_name = "last spectrum in bin 0";
        model = random_model();
        model.state.phase = -(64'd13 << 53);
        model.state.diff1 = 64'd1 << 62;
        model.state.diff2 = '0;
        model.state.diff3 = '0;
        for (int p = 0; p < CHANNELS; p++) model.offsets[p] = '0;
        write_configuration(model, 16'b0000, det_shift_for(9, 4'b0000), 8);
        pulse_srst(4);
        check_status(0, 0, 0, 0);
        arm(0);
        phase_name = "dump after bin 0";
        wait_profiles(1);
        for (int n = 0; n < 8; n++) begin
            predictor_t state;
            logic [15:0][31:0] offsets;
            state = predictor_at(epoch, n, offsets);
            if (phase_bin(state.phase, offsets[0], CHANNELS) != (n == 7 ? 0 : BINS - 1)) begin
                fail($sformatf("bench set-up: spectrum %0d folds into bin %0d", n,
                               phase_bin(state.phase, offsets[0], CHANNELS)));
            end
        end

        // those words must be clear in the next profile
        wait_profiles(1);

        // the phase starts five units above a bin edge with every bit from 3 to 57 clear, so that a bit of
        // PHASE stuck at 1 holds it above the edge. It falls by one unit and then by two, as the second
        // difference's word at 0x009 speeds it up, and crosses the edge at spectrum 4 instead of 6.
        phase_name = "falling to the edge";
        model = random_model();
        model.state.phase = {6'd50, 58'd5};
        model.state.diff1 = -64'sd256;
        model.state.diff2 = {32'hffff_ffff, 16'hf800, 16'h0000};
        model.state.diff3 = '0;
        for (int p = 0; p < CHANNELS; p++) model.offsets[p] = '0;
        write_configuration(model, 16'b0000, det_shift_for(9, 4'b0000), 12);
        pulse_srst(4);
        check_status(0, 0, 0, 0);
        arm(0);
        phase_name = "across the falling edge";
        wait_profiles(1);
        for (int n = 0; n < 12; n++) begin
            predictor_t state;
            logic [15:0][31:0] offsets;
            state = predictor_at(epoch, n, offsets);
            if (phase_bin(state.phase, offsets[0], CHANNELS) != 50 * BINS / 64 - (n < 4 ? 0 : 1)) begin
                fail($sformatf("bench set-up: spectrum %0d folds into bin %0d", n,
                               phase_bin(state.phase, offsets[0], CHANNELS)));
            end
        end

        // the phase starts one unit below a bin edge, and the first and second differences one unit below
        // their next carries, so that only bit 33 of DIFF3 moves it. The second difference carries into the
        // first at spectrum 2, and the phase crosses the edge at spectrum 3. The low word of DIFF3 is ignored.
        phase_name = "third difference";
        model = random_model();
        model.state.phase = {6'd27, 58'd0} - 64'd1;
        model.state.diff1 = 64'd255;
        model.state.diff2 = (64'd1 << 24) - 64'd2;
        model.state.diff3 = {32'd2, $urandom()};
        for (int p = 0; p < CHANNELS; p++) model.offsets[p] = '0;
        write_configuration(model, 16'b0000, det_shift_for(9, 4'b0000), 8);
        pulse_srst(4);
        check_status(0, 0, 0, 0);
        arm(0);
        phase_name = "across the edge by the third difference";
        wait_profiles(1);
        for (int n = 0; n < 8; n++) begin
            predictor_t state;
            logic [15:0][31:0] offsets;
            state = predictor_at(epoch, n, offsets);
            if (phase_bin(state.phase, offsets[0], CHANNELS) != 27 * BINS / 64 - (n < 3 ? 1 : 0)) begin
                fail($sformatf("bench set-up: spectrum %0d folds into bin %0d", n,
                               phase_bin(state.phase, offsets[0], CHANNELS)));
            end
        end
    endtask

    task automatic run_commit();
        phase_model_t second;
        longint count;
        longint estimate;
        real release_time;
        int received;
        logic [15:0] data[$];
        in_gap_percent = 15;
        standard_start(8, 3, 4'b1100, 3);
        wait_profiles(1);

        // writes without a commit change nothing
        phase_name = "shadow writes";
        second = random_model();
        data = {};
        for (int p = 0; p < CHANNELS; p++) begin
            data.push_back(second.offsets[p][15:0]);
            data.push_back(second.offsets[p][31:16]);
        end
        write_registers(12'h020, data);
        data = '{16'h1234, 16'h5678, 16'h9abc, 16'hdef0};
        write_registers(12'h004, data);

        // a commit with no flags changes nothing
        commit(3'b000, 0);

        // a scale set committed during a dump loads at the next sub-integration
        phase_name = "scale commit";
        wait_packet_words(HEADER_WORDS);
        data = '{16'(($urandom_range(CHANNELS - 1)) | 16'hfff0), 16'($urandom_range(3, 10)), 16'd12, 16'd0};
        write_registers(12'h010, data);
        commit(3'b010, 0);

        // writes after the commit do not reach the waiting scale set
        data = '{~registers[12'h010], registers[12'h011] ^ 16'h0015, 16'd9, 16'd0};
        write_registers(12'h010, data);
        wait_profiles(2);

        // a phase model committed behind a host_out_ready stall
        phase_name = "stalled commit";
        wait_packet_words(HEADER_WORDS + 40);
        out_stall = 1'b1;
        release_time = $realtime + 20000.0;
        #2000;
        received = packet_words.size();
        estimate = counter_now() + longint'((release_time - $realtime) / (2 * CHANNELS * sclk_period_ns))
                   + longint'((PROFILE_WORDS - received - 16) * HCLK_PERIOD_NS / (2 * CHANNELS * sclk_period_ns)) + 1;
        count = estimate + 5;
        second = random_model();
        write_configuration(second, registers[12'h010], registers[12'h011], 12);
        commit(3'b001, count, 0);
        watch_load = count;
        #(release_time - $realtime);
        out_stall = 1'b0;
        wait_profiles(2);
        if (!watch_load_covered) fail($sformatf("the phase model load at spectrum %0d fell outside every folded range", count));

        // a count already passed is rejected
        phase_name = "passed count";
        commit(3'b001, counter_now() - 100, 1);
        check_status(0, 1, 0, 1);

        // a phase model that loads while one waits is rejected, and the waiting one loads
        phase_name = "second commit";
        second = random_model();
        write_configuration(second, registers[12'h010], registers[12'h011], 12);
        count = counter_now() + 60;
        commit(3'b001, count, 0);
        second = random_model();
        write_configuration(second, registers[12'h010], registers[12'h011], 12);
        commit(3'b001, counter_now() + 30, 2);
        check_status(0, 1, 1, 1);
        while (counter_now() < count + 4) @(posedge sclk);
        check_status(0, 1, 0, 1);
        wait_profiles(2);
    endtask

    task automatic run_arm_count();
        phase_model_t model;
        power_up();
        phase_name = "configure";
        model = random_model();
        read_predictor_registers(model.state);
        write_configuration(model, 16'b0000, 16'd0, 6);

        // a pps before the arm is ignored
        pps_request = 1'b1;
        repeat (200) @(posedge sclk);
        check_status(0, 0, 0, 0);

        phase_name = "arm";
        commit(3'b100, 5);
        check_status(1, 0, 1, 0);
        commit(3'b100, 9, 3);
        check_status(1, 0, 1, 0);
        #1500;
        while (cycle - epoch.start_cycle < 800) @(posedge sclk);
        pps_request = 1'b1;
        running_known = 1'b0;
        wait_pps();

        phase_name = "running";
        wait_profiles(1);
        check_status(0, 1, 0, 1);

        // a later pps and a second arm leave the count alone
        pps_request = 1'b1;
        commit(3'b100, 2, 3);
        check_status(0, 1, 0, 1);
        wait_profiles(2);
    endtask

    // first start after an arm that meets the clear after srst_n
    // the first sample comes 2C + 2 cycles after the release, so that the clear ends one cycle before the
    // first pair of a block forms. The expected start then holds for any delay below 2C - 1 cycles between
    // a block's first pair and its entry into the FFT, a delay that has no specified value.
    localparam int CLEAR_CYCLES = 512;
    localparam int EARLY_IDLE_CYCLES = 2 * CHANNELS + 1;
    localparam int EARLY_ZERO_BLOCK = 256 / (2 * CHANNELS);
    localparam int EARLY_LAST_BLOCK = CLEAR_CYCLES / (2 * CHANNELS) - 2;

    function automatic longint first_pair_cycle(longint count);
        longint index;
        index = (longint'(epoch.zero_block) + count) * CHANNELS;
        if (index < 0 || index >= epoch.pair_cycle.size()) return -1;
        return epoch.pair_cycle[index];
    endfunction

    task automatic early_arm_case(input string name, input int blocks_early);
        longint released;
        longint clear_end;
        longint load;
        longint pps_cycle;
        longint decision_left;
        longint after_clear;
        longint expected;
        phase_name = name;
        pulse_srst(4, 1'b0, 1'b0, EARLY_IDLE_CYCLES);
        released = cycle;
        clear_end = released + 2 + CLEAR_CYCLES;
        load = EARLY_LAST_BLOCK - blocks_early - EARLY_ZERO_BLOCK + 2;
        commit(3'b111, load);
        running_known = 1'b0;

        // pps on the X sample in the middle of the block ahead of spectrum 0
        while (epoch.start_cycle < 0) @(negedge sclk);
        pps_cycle = epoch.start_cycle + 2 * ((EARLY_ZERO_BLOCK - 1) * CHANNELS + CHANNELS / 2);
        if (pps_cycle - last_ack_cycle <= longint'(1000.0 / sclk_period_ns) + 2 || cycle > pps_cycle - 2) begin
            fail($sformatf("bench set-up: arm acknowledged at cycle %0d, too late for a pps at cycle %0d",
                           last_ack_cycle, pps_cycle));
            return;
        end
        while (cycle < pps_cycle - 2) @(negedge sclk);
        pps_request = 1'b1;
        wait_pps();
        if (epoch.pps_cycle != pps_cycle || epoch.zero_block != EARLY_ZERO_BLOCK) begin
            fail($sformatf("bench set-up: pps at cycle %0d with spectrum 0 at block %0d, meant %0d and %0d",
                           epoch.pps_cycle, epoch.zero_block, pps_cycle, EARLY_ZERO_BLOCK));
        end

        // expected start, decided where the block two ahead of the load count enters the FFT
        while (cycle < clear_end + 4 * CHANNELS) @(negedge sclk);
        decision_left = clear_end - first_pair_cycle(load - 2);
        after_clear = load - 2;
        while (first_pair_cycle(after_clear) >= 0 && first_pair_cycle(after_clear) < clear_end) after_clear++;
        if (first_pair_cycle(after_clear) != clear_end + 1) begin
            fail($sformatf("bench set-up: clear ends at cycle %0d, first pair of spectrum %0d at cycle %0d",
                           clear_end, after_clear, first_pair_cycle(after_clear)));
        end
        expected = decision_left <= 2 * CHANNELS ? load : after_clear + 2;
        if (decision_left != 2 * CHANNELS * (blocks_early + 1) - 1) begin
            fail($sformatf("bench set-up: clear has %0d cycles left at the decision", decision_left));
        end
        first_profile_count = expected;
        note($sformatf("released at cycle %0d, clear ends at cycle %0d with %0d cycles left at the decision for load count %0d, first spectrum %0d expected",
                       released, clear_end, decision_left, load, expected));
        wait_profiles(1);
    endtask

    task automatic run_early_arm();
        power_up();
        phase_name = "configure";
        write_configuration(random_model(), 16'b0000, det_shift_for(9, 4'b0000), 8);
        early_arm_case("clear ends in the last block", 0);
        early_arm_case("clear ends a block later", 1);
        early_arm_case("clear ends several blocks later", EARLY_LAST_BLOCK - EARLY_ZERO_BLOCK - 1);
    endtask

    // host_in_ready after srst_n, in run srst
    // host_in_ready is low from the second hclk edge after srst_n falls until the copy of the scale set is
    // acknowledged. The sample side leaves reset at the second sclk edge after srst_n rises and keeps its end
    // of the copy disabled for 15 more sclk cycles, so every hclk edge up to then must find host_in_ready low.
    localparam int COPY_SETTLE_CYCLES = 15;

    bit  copy_watch = 1'b0;
    int  copy_fall_edges = 3;
    int  copy_release_edges = 2;
    real copy_settled_time = -1.0;

    always @(negedge srst_n) begin
        if (copy_watch) begin
            copy_fall_edges = 0;
            copy_release_edges = 0;
            copy_settled_time = 1.0e18;
        end
    end

    always @(posedge sclk) begin
        if (srst_n === 1'b1 && copy_release_edges < 2) begin
            copy_release_edges++;
            if (copy_release_edges == 2) copy_settled_time = $realtime + COPY_SETTLE_CYCLES * sclk_period_ns;
        end
    end

    always @(posedge hclk) begin
        if (copy_fall_edges < 3) copy_fall_edges++;
        if (copy_watch && copy_fall_edges == 3 && $realtime <= copy_settled_time && edge_in_ready() !== 1'b0) begin
            fail($sformatf("host_in_ready high before the copy after srst_n can be acknowledged (%0.1f ns before the end of the settle time)",
                           copy_settled_time - $realtime));
            copy_settled_time = -1.0;
        end
    end

    task automatic run_srst();
        phase_model_t model;
        scale_set_t scale;
        scale_set_t previous;
        real released;
        int waited;
        int answers;
        logic [15:0] words[$];
        power_up(1'b0, 2);
        copy_watch = 1'b1;

        // in test mode each reset passes straight through its synchronizer, so both domains are held for
        // as long as the pins are low, and the monitors check the handshakes then. test_mode falls while the
        // reset is still low, as the tester leaves test mode.
        phase_name = "resets in test mode";
        repeat (100) @(posedge sclk);
        test_mode = 1'b1;
        fork
            pulse_srst(16);
            begin
                wait (srst_n === 1'b0);
                repeat (12) @(posedge sclk);
                test_mode = 1'b0;
            end
        join
        repeat (10) @(posedge hclk);
        test_mode = 1'b1;
        fork
            pulse_hrst(6);
            begin
                wait (hrst_n === 1'b0);
                repeat (4) @(posedge hclk);
                test_mode = 1'b0;
            end
        join
        phase_name = "configure";
        model = random_model();
        write_configuration(model, 16'b1111, det_shift_for(5, 4'b1111), 8);
        arm(2);
        wait_profiles(1);

        // in mid-traffic, while a sub-integration folds
        phase_name = "srst folding";
        repeat (3 * 2 * CHANNELS) @(posedge sclk);
        fork
            pulse_srst(5);

            // an inbound packet that meets the reset stalls, and its next word is offered as the reset ends
            begin
                model = random_model();
                write_configuration(model, 16'b1111, det_shift_for(5, 4'b1111), 8);
                if (srst_n !== 1'b1) fail("configuration packet ended before the sample domain reset did");
                check_status(0, 0, 0, 0);
            end
        join

        phase_name = "re-arm";
        arm(1);
        phase_name = "after srst";
        wait_profiles(1);
        check_status(0, 1, 0, 1);

        // during a dump, with two status requests offered back to back from the release on. host_in_ready
        // rises once the copy of the scale set is acknowledged, and both requests must be answered.
        phase_name = "srst dump";
        wait_packet_words(1200);
        answers = status_answers;
        fork
            pulse_srst(3);
            begin
                wait (srst_n === 1'b0);
                wait (srst_n === 1'b1);
                request_status_burst(2);
            end
        join
        wait_packet_words_gone();
        if (truncated_packets == 0) fail("no truncated trailer closed the packet cut by srst_n");
        expect_armed = 0;
        expect_running = 0;
        expect_waiting = 0;
        expect_valid = 0;
        wait_for_status(answers + 2);

        // an arm commit that waits for its acknowledge when srst_n falls is undone
        phase_name = "commit against srst";
        words = '{16'h2007, 16'd0, 16'd0, 16'd0};
        send_packet(words);
        pulse_srst(3);
        check_status(0, 0, 0, 0);
        phase_name = "re-arm";
        arm(0);
        phase_name = "after srst";
        wait_profiles(1);

        // the shortest pulse, at ten offsets across an hclk period, each in a dump. Each cut packet must end in
        // its truncated trailer, and the profile after the re-arm must be whole and correct, which a lost,
        // repeated or stale word of the FIFO would spoil. Every second pulse meets a full FIFO with
        // host_out_ready held low, and the others cut the running stream with sclk high or low.
        for (int k = 0; k < 10; k++) begin
            int truncated_before;
            real offset;
            real start;
            bit low;
            bit stall;
            phase_name = $sformatf("shortest srst %0d", k);
            wait_packet_words(2 + 31 * k);
            truncated_before = truncated_packets;
            @(posedge hclk);
            offset = (2 * k + 1) * HCLK_PERIOD_NS / 20.0;
            start = $realtime + 31 * HCLK_PERIOD_NS + offset;
            low = start - sclk_period_ns * $floor(start / sclk_period_ns) < sclk_period_ns / 2.0;
            stall = k % 2 == 1;
            out_stall = stall;
            repeat (30) @(posedge hclk);
            pulse_srst_shortest(offset);
            note($sformatf("srst_n low for two sclk periods from %0.1f ns after an hclk edge, with sclk %s and the stream %s",
                           offset, low ? "low" : "high", stall ? "held" : "running"));
            repeat (10) @(posedge hclk);
            out_stall = 1'b0;
            wait_packet_words_gone();
            if (truncated_packets != truncated_before + 1) fail("no truncated trailer closed the packet cut by srst_n");
            arm(0);
        end
        phase_name = "after the shortest srst";
        wait_profiles(1);

        // a scale set committed while folding is undone by srst_n, and the register file's scale set is copied
        // again as the reset ends. Every field of the new set differs from the set in force and from zero, and
        // the re-arm names no set, so its first profile must be folded with the register file's.
        phase_name = "scale set against srst";
        previous = scale_current;
        write_configuration(random_model(), 16'b0110, det_shift_for(9, 4'b0110), 5);
        scale = scale_from_registers();
        if (scale.fft_shift == 0 || scale.det_shift == 0 || scale.length < 2 || scale.fft_shift == previous.fft_shift
            || scale.det_shift == previous.det_shift || scale.length == previous.length) begin
            fail("bench set-up: the new scale set repeats a field of the set in force or of the reset state");
        end
        commit(3'b010, 0);
        pulse_srst(4);
        released = $realtime;
        waited = 0;
        do begin
            @(posedge hclk);
            waited++;
        end while (edge_in_ready() !== 1'b1 && waited < 5000);
        if (edge_in_ready() !== 1'b1) fail("host_in_ready still low 5000 hclk cycles after srst_n");
        note($sformatf("host_in_ready high at the hclk edge %0.1f ns after srst_n rose", $realtime - released));
        arm(1, 3'b100);
        phase_name = "after the scale set's copy";
        wait_profiles(1);
        copy_watch = 1'b0;
    endtask

    task automatic wait_packet_words_gone();
        int waited;
        waited = 0;
        while (packet_words.size() > 0) begin
            @(posedge hclk);
            waited++;
            if (waited == 20000) begin
                fail("packet cut by a reset never closed");
                break;
            end
        end
    endtask

    task automatic run_hrst();
        int written;
        longint count;
        realtime taken;
        logic [15:0] data[$];
        logic [15:0] words[$];
        bit [2*CHANNELS-1:0] reached;

        // an idle block stays idle through a host domain reset
        power_up();
        phase_name = "hrst idle";
        repeat (100) @(posedge sclk);
        pulse_hrst(3);
        #10000;

        phase_name = "configure";
        write_configuration(random_model(), 16'b0110, det_shift_for(8, 4'b0110), 8);
        arm(2);
        wait_profiles(1);

        phase_name = "hrst folding";
        repeat (3 * 2 * CHANNELS) @(posedge sclk);
        fork
            begin
                write_configuration(random_model(), 16'b0110, det_shift_for(8, 4'b0110), 8);
                written = packet_taken;
            end
            begin
                #500;
                pulse_hrst(5);
            end
        join
        if (written < 10 || written > 60) fail($sformatf("bench set-up: hrst_n cut the write packet at word %0d", written));
        phase_name = "after hrst";
        wait_profiles(1);
        check_status(0, 1, 0, 1);

        // the register file kept what the cut packet wrote
        phase_name = "commit after hrst";
        watch_load = counter_now() + 40;
        commit(3'b001, watch_load, 0);
        wait_profiles(1);

        // a status request that waits behind the dump is dropped with it
        phase_name = "hrst dump";
        wait_packet_words(1500);
        request_status();
        pulse_hrst(3);
        if (cut_packets == 0) fail("hrst_n did not cut the leaving packet");
        phase_name = "after hrst";
        wait_profiles(2);
        if (epoch.models.size() != 2 || epoch.spectrum_count() < watch_load) fail("phase model committed after hrst_n never loaded");

        // a commit whose last word is taken 3.3 sclk cycles before hrst_n falls takes effect, and the status
        // packet after the reset shows its phase model waiting
        phase_name = "commit against hrst";
        write_configuration(random_model(), registers[12'h010], registers[12'h011], 8);
        count = counter_now() + 30;
        words = '{16'h2001, 16'(count), 16'(count >> 16), 16'(count >> 32)};
        send_packet(words);
        taken = $realtime - DRIVE_DELAY_NS;
        epoch.models.push_back(model_from_registers(count));
        #(taken + 3.3 * sclk_period_ns - $realtime);
        hrst_n = 1'b0;
        hrst_counter_low = counter_now();
        last_rejected = -1;
        last_bad = -1;
        reason_expected = -1;
        repeat (3) @(posedge hclk);
        @(negedge hclk);
        hrst_n = 1'b1;
        hrst_counter_high = counter_now();
        check_status(0, 1, 1, 1);
        phase_name = "after hrst";
        while (counter_now() < count + 4) @(posedge sclk);
        check_status(0, 1, 0, 1);
        wait_profiles(1);

        // the first sub-integration after arming, aborted a few spectra in
        phase_name = "hrst first";
        pulse_srst(4);
        data = '{16'd64, 16'd0};
        write_registers(12'h012, data);
        arm(2);
        while (counter_now() < 8) @(posedge sclk);
        pulse_hrst(3);
        phase_name = "after hrst";
        wait_profiles(1);

        // the clear after hrst_n ends at each sclk cycle of a block in turn, and a sub-integration must start
        // after every one. With one spectrum each, its header leaves soon after the start, and the next reset
        // cuts its dump.
        phase_name = "hrst across a block";
        data = '{16'd1, 16'd0};
        write_registers(12'h012, data);
        commit(3'b010, 0);
        if (epoch.missing != 0 || epoch.zero_cycles.size() != 0 || epoch.alternation_cycles.size() != 0) begin
            fail("bench set-up: the stream had gaps before the host resets across a block");
        end
        reached = '0;
        for (int shift = 0; shift < 2 && reached != '1; shift++) begin
            for (int offset = 0; offset < 2 * CHANNELS; offset++) begin
                if (reached[offset]) continue;
                phase_name = $sformatf("hrst at block offset %0d", offset);
                pulse_hrst_at_offset(offset, reached[offset]);
                if (reached[offset]) wait_packet_words(HEADER_WORDS, 40.0);
            end

            // where the ratio of the clocks leaves some offsets out, one missing sample time moves every later
            // pair by a cycle
            gap_remaining = 1;
            repeat (4 * CHANNELS) @(posedge sclk);
        end
        for (int offset = 0; offset < 2 * CHANNELS; offset++) begin
            if (!reached[offset]) fail($sformatf("bench set-up: no host reset reached block offset %0d", offset));
        end
        phase_name = "after the block offsets";
        wait_profiles(1);
    endtask

    function automatic longint sclk_edges_by(real time_ns);
        return longint'($floor(time_ns / sclk_period_ns + 0.5));
    endfunction

    // hrst_n is released at an hclk falling edge chosen so that the host domain leaves reset, at the second
    // rising edge after it, with the sclk count offset cycles past the first pair of a block, modulo 2C.
    // The stream runs without gaps, so every later block keeps that offset. No reset is made when none of the
    // next 8C edges gives the offset.
    task automatic pulse_hrst_at_offset(input int offset, output bit done);
        real release_time;
        longint block_start;
        @(negedge hclk);
        if (sclk_edges_by($realtime) != cycle) fail("bench set-up: sclk edges not where the period puts them");
        block_start = epoch.pair_cycle[((epoch.pair_cycle.size() - 1) / CHANNELS) * CHANNELS];
        done = 1'b0;
        for (int n = 3; n < 8 * CHANNELS && !done; n++) begin
            release_time = $realtime + n * HCLK_PERIOD_NS;
            done = (sclk_edges_by(release_time + 1.5 * HCLK_PERIOD_NS) - block_start) % (2 * CHANNELS) == offset;
        end
        if (!done) return;
        #(HCLK_PERIOD_NS * 0.87);
        hrst_n = 1'b0;
        last_rejected = -1;
        last_bad = -1;
        reason_expected = -1;
        repeat (2) @(posedge hclk);
        hrst_counter_low = counter_now();
        #(release_time - $realtime);
        hrst_n = 1'b1;
        hrst_counter_high = counter_now();
    endtask

    task automatic run_backpressure();
        phase_model_t model;
        power_up();
        constant_data = 1'b1;
        constant_x = {8'sd40, 8'sd0};
        constant_y = {8'sd0, -8'sd120};
        noise = 3;
        phase_name = "configure";
        model = random_model();
        model.state.diff1 = 0;
        model.state.diff2 = 0;
        model.state.diff3 = 0;
        write_configuration(model, 16'h0000, 16'h0000, 300);
        out_ready_percent = 65;
        out_stall_max = 150;
        arm(0);
        phase_name = "backpressure";
        wait_profiles(2, 800.0);
        if (saturated_high == 0 || saturated_low == 0) begin
            fail($sformatf("backpressure run reached %0d high and %0d low saturated accumulator words, not both",
                           saturated_high, saturated_low));
        end
    endtask

    task automatic run_status();
        logic [15:0] words[$];
        int answers;
        int dropped;
        int truncated;
        int waited;
        power_up();
        in_gap_percent = 25;
        phase_name = "idle status";
        check_status(0, 0, 0, 0);

        // bad packets, none answered
        phase_name = "bad packets";
        words = '{16'h0123, 16'h4567};
        send_packet(words);
        words = '{16'h5000};
        send_packet(words);
        words = '{16'hf000, 16'h0001, 16'h0002};
        send_packet(words);
        words = '{16'h2007, 16'h0001, 16'h0000};
        send_packet(words);
        words = '{16'h2007, 16'h0001, 16'h0000, 16'h0000, 16'h0000};
        send_packet(words);
        words = '{16'h3000, 16'h0000};
        send_packet(words);
        bad_since_status = 6;
        check_status(0, 0, 0, 0);

        // unlisted addresses are ignored, upper register bits too
        phase_name = "configure";
        write_configuration(random_model(), 16'hfff9, 16'hffe5, 0);
        words = '{16'h1013, 16'hff00};
        send_packet(words);
        words = {};
        for (int k = 0; k < 40; k++) words.push_back(16'($urandom()));
        words.push_front(16'h1040);
        send_packet(words);
        words[0] = 16'h1100;
        send_packet(words);
        arm(0);

        // requests against profile packets
        phase_name = "status against profiles";
        wait_packet_words(300);
        check_status(0, 1, 0, 1);
        wait_packet_words(HEADER_WORDS);
        answers = status_answers;
        request_status();
        request_status();
        wait_for_status(answers + 2);
        wait_profiles(1);
        check_status(0, 1, 0, 1);

        // requests against a sample domain reset. One waiting behind a dump and one taken after srst_n falls
        // are dropped, and a request after the reset is answered with the counts of the reset.
        phase_name = "status against srst";
        in_gap_percent = 0;
        wait_packet_words(300);
        dropped = status_dropped;
        request_status();
        fork
            pulse_srst(4);
            begin
                wait (srst_n === 1'b0);
                request_status();
            end
        join
        wait_packet_words_gone();
        if (status_dropped != dropped + 2) begin
            fail($sformatf("bench set-up: %0d status requests met srst_n, meant 2", status_dropped - dropped));
        end
        last_rejected = 0;
        rejects_since_status = 0;
        reason_expected = 0;
        check_status(0, 0, 0, 0);

        // a status packet whose first word waits on the link is closed by a truncated trailer
        phase_name = "status packet against srst";
        truncated = status_truncated;
        out_stall = 1'b1;
        request_status();
        waited = 0;
        while (edge_out_valid() !== 1'b1 && waited < 1000) begin
            @(posedge hclk);
            waited++;
        end
        if (edge_out_valid() !== 1'b1 || edge_out_type() != 4'h2) fail("bench set-up: no status packet waits on the link");
        pulse_srst(4);
        repeat (4) @(posedge hclk);
        out_stall = 1'b0;
        waited = 0;
        while (status_truncated == truncated && waited < 1000) begin
            @(posedge hclk);
            waited++;
        end
        if (status_truncated != truncated + 1) fail("status packet leaving at srst_n not closed by a truncated trailer");
        check_status(0, 0, 0, 0);
    endtask

    // lost status requests
    // a burst from word 1000 of a profile packet lands in the middle of its dump, where no request is taken
    task automatic request_behind_dump(input int count, input int lost);
        int lost_before;
        lost_before = status_lost;
        wait_packet_words(1000);
        request_status_burst(count);
        if (status_lost != lost_before + lost) begin
            fail($sformatf("bench set-up: %0d of %0d status requests lost behind the dump, meant %0d",
                           status_lost - lost_before, count, lost));
        end
    endtask

    task automatic run_lost_request();
        int answers;
        int reports;
        standard_start(16, 0, 4'b0101, 9);

        // fifteen can wait
        phase_name = "fifteen behind a dump";
        answers = status_answers;
        request_behind_dump(15, 0);
        wait_for_status(answers + 15);

        // the flag goes out in the first answer after the trailer, and the second one is clear
        phase_name = "two lost behind a dump";
        answers = status_answers;
        reports = lost_reports;
        request_behind_dump(17, 2);
        wait_for_status(answers + 15);
        if (lost_reports != reports + 1) fail("bench set-up: no status packet reported the lost requests");

        // srst_n in the same dump clears the flag with the waiting requests
        phase_name = "lost, then srst";
        request_behind_dump(16, 1);
        repeat (50) @(posedge hclk);
        pulse_srst(4);
        wait_packet_words_gone();
        check_status(0, 0, 0, 0);
        arm(0);

        // and so does hrst_n, whose status request in the first cycle after it must find the flag clear
        phase_name = "lost, then hrst";
        request_behind_dump(16, 1);
        repeat (50) @(posedge hclk);
        pulse_hrst(3);
        if (cut_packets == 0) fail("bench set-up: hrst_n did not cut the profile packet");

        // a loss after the reset is reported again
        phase_name = "lost after hrst";
        answers = status_answers;
        reports = lost_reports;
        request_behind_dump(16, 1);
        wait_for_status(answers + 15);
        if (lost_reports != reports + 1) fail("bench set-up: no status packet reported the lost request");
    endtask

    // status requests after a reset of one domain
    // every request taken after the reset is owed its own packet, and with at most three waiting the
    // lost-request flag must stay clear
    localparam int REQUEST_GAPS = 21;
    localparam int ANSWER_LIMIT_CYCLES = 100;
    localparam int QUIET_CYCLES = 50;

    task automatic reset_request_case(input bit host, input int length, input int count, input int gap,
                                      output bit passed);
        int taken;
        int dropped;
        int answers;
        int packets;
        int flags;
        int owed;
        int waited;
        realtime last_taken;
        string text;
        phase_name = $sformatf("%s %0d cycles, %0d requests from gap %0d", host ? "hrst_n" : "srst_n", length,
                               count, gap);

        // idle link, and nothing left of the last case
        waited = 0;
        while ((packet_words.size() > 0 || edge_out_valid() === 1'b1) && waited < ANSWER_LIMIT_CYCLES) begin
            @(posedge hclk);
            waited++;
        end
        if (waited == ANSWER_LIMIT_CYCLES) fail("bench set-up: outbound link still busy before the reset");
        status_requests.delete();
        lost_expected = 1'b0;
        taken = status_taken;
        dropped = status_dropped;
        answers = status_answers;
        packets = packets_done;
        flags = lost_flags_seen;

        // pin low for exactly length cycles of its own clock
        @(posedge hclk);
        #(HCLK_PERIOD_NS * 0.37);
        if (host) begin
            hrst_n = 1'b0;
            hrst_counter_low = counter_now();
            last_rejected = -1;
            last_bad = -1;
            reason_expected = -1;
            #(length * HCLK_PERIOD_NS);
            hrst_n = 1'b1;
            hrst_counter_high = counter_now();
        end else begin
            force_pol_value = 1'b0;
            force_idle_cycles = length + 6;
            force_pol_request = 1'b1;
            srst_n = 1'b0;
            armed_expected = 1'b0;
            running_expected = 1'b0;
            running_known = 1'b1;
            first_profile_expected = 1'b0;
            last_rejected = -1;
            reason_expected = -1;
            #(length * sclk_period_ns);
            srst_n = 1'b1;
        end

        // requests, each held until it is taken
        if (gap > 0) begin
            repeat (gap) @(posedge hclk);
            #(DRIVE_DELAY_NS);
        end
        waited = 0;
        for (int k = 0; k < count && waited < ANSWER_LIMIT_CYCLES; k++) begin
            host_in_valid = 1'b1;
            host_in_data = 16'h3000;
            host_in_last = 1'b1;
            waited = 0;
            do begin
                @(posedge hclk);
                waited++;
            end while (edge_in_ready() !== 1'b1 && waited < ANSWER_LIMIT_CYCLES);
            #(DRIVE_DELAY_NS);
        end
        host_in_valid = 1'b0;
        host_in_last = 1'b0;
        last_taken = $realtime - DRIVE_DELAY_NS;

        // answers, then a quiet spell in which no further packet may start
        owed = status_taken - taken - (status_dropped - dropped);
        waited = 0;
        while (status_answers - answers < owed && waited < ANSWER_LIMIT_CYCLES) begin
            @(posedge hclk);
            waited++;
        end
        repeat (QUIET_CYCLES) @(posedge hclk);
        while (packet_words.size() > 0 && waited < ANSWER_LIMIT_CYCLES) begin
            @(posedge hclk);
            waited++;
        end

        taken = status_taken - taken;
        dropped = status_dropped - dropped;
        answers = status_answers - answers;
        packets = packets_done - packets;
        flags = lost_flags_seen - flags;
        passed = taken == count && answers == owed && packets == answers && flags == 0;
        if (!passed) begin
            error_count++;
            text = $sformatf("%s low for %0d %s cycles, %0d requests from %0d idle hclk cycles after the release: ",
                             host ? "hrst_n" : "srst_n", length, host ? "hclk" : "sclk", count, gap);
            text = {text, $sformatf("%0d taken, %0d status packets within %0.1f us, lost flag %s", taken, answers,
                                    ($realtime - last_taken) / 1000.0, flags > 0 ? "set" : "clear")};
            if (dropped > 0) text = {text, $sformatf(", %0d taken as srst_n fell", dropped)};
            if (packets != answers) text = {text, $sformatf(", %0d other packets", packets - answers)};
            if (taken < count) text = {text, $sformatf(", request %0d not taken", taken + 1)};
            $error("reset_requests: %s", text);
        end
        close_case();
    endtask

    // status requests against resets in mid-traffic, against two resets together, and in a flood after hrst_n
    // a complete status packet that starts after the last reset pin of a case falls must answer a request taken
    // after the last pin rose, and one that starts between two resets a request taken between them. A packet
    // cut by hrst_n was leaving as it fell, and one that ends truncated may start only before the first fall, or
    // with its first word out by the second hclk edge after an srst_n fall, where the host side closes it.
    localparam int TRAFFIC_REQUESTS = 7;
    localparam int LATER_REQUESTS = 2;
    localparam int PAIR_REQUESTS = 4;
    localparam int FLOOD_REQUESTS = 12;
    localparam int OFFER_LIMIT_CYCLES = 200;
    localparam int PHASES = 5;

    typedef enum int {SRST_IN_HRST, HRST_IN_SRST, HRST_ENDS_FIRST, SRST_ENDS_FIRST, SRST_AFTER_HRST, HRST_AFTER_SRST,
                      SRST_AFTER_READY, HRST_AFTER_READY, RELEASED_TOGETHER} reset_pair_t;

    real srst_falls[$];
    real srst_rises[$];
    real hrst_falls[$];
    real hrst_rises[$];
    real case_edge = 0.0;
    real case_phase_ns = 0.0;
    int  case_step = 0;
    int  case_flags = 0;
    int  requests_taken = 0;
    bit  offers_done = 1'b0;
    bit  case_released = 1'b0;
    bit  ready_missed = 1'b0;

    // idle link and an empty record; each case moves the resets by 0.3 sclk periods against hclk
    task automatic open_case(input string name);
        int waited;
        phase_name = name;
        waited = 0;
        while ((packet_words.size() > 0 || edge_out_valid() === 1'b1) && waited < ANSWER_LIMIT_CYCLES) begin
            @(posedge hclk);
            waited++;
        end
        if (waited == ANSWER_LIMIT_CYCLES) fail("bench set-up: outbound link still busy before the reset");
        status_requests.delete();
        lost_expected = 1'b0;
        take_times.delete();
        take_dropped.delete();
        packet_starts.delete();
        packet_answers.delete();
        packet_cut.delete();
        packet_counters.delete();
        srst_falls.delete();
        srst_rises.delete();
        hrst_falls.delete();
        hrst_rises.delete();
        case_record = 1'b1;
        case_flags = lost_flags_seen;
        case_phase_ns = (0.15 + 0.3 * (case_step % PHASES)) * sclk_period_ns;
        case_step++;
        requests_taken = 0;
        offers_done = 1'b0;
        case_released = 1'b0;
        ready_missed = 1'b0;
    endtask

    // back to a known state: a request long after the case is answered, with the block idle
    task automatic close_case();
        int answers;
        int waited;
        case_record = 1'b0;
        status_requests.delete();
        lost_expected = 1'b0;
        phase_name = {phase_name, ", after"};
        answers = status_answers;
        expect_armed = 0;
        expect_running = 0;
        expect_waiting = 0;
        expect_valid = 0;
        request_status();
        waited = 0;
        while (status_answers == answers && waited < ANSWER_LIMIT_CYCLES) begin
            @(posedge hclk);
            waited++;
        end
        if (status_answers == answers) fail("status request after the case not answered");
        status_requests.delete();
    endtask

    task automatic hold_srst(input real length_ns);
        force_pol_value = 1'b0;
        force_idle_cycles = int'($ceil(length_ns / sclk_period_ns)) + 6;
        force_pol_request = 1'b1;
        srst_n = 1'b0;
        srst_falls.push_back($realtime);
        armed_expected = 1'b0;
        running_expected = 1'b0;
        running_known = 1'b1;
        first_profile_expected = 1'b0;
        last_rejected = -1;
        reason_expected = -1;
        #(length_ns);
        srst_n = 1'b1;
        srst_rises.push_back($realtime);
    endtask

    task automatic hold_hrst(input real length_ns);
        hrst_n = 1'b0;
        hrst_falls.push_back($realtime);
        hrst_counter_low = counter_now();
        last_rejected = -1;
        last_bad = -1;
        reason_expected = -1;
        #(length_ns);
        hrst_n = 1'b1;
        hrst_rises.push_back($realtime);
        hrst_counter_high = counter_now();
    endtask

    // first hclk edge with host_in_ready high after it has been low
    task automatic wait_ready_rise();
        int waited;
        waited = 0;
        while (edge_in_ready() !== 1'b0 && waited < OFFER_LIMIT_CYCLES) begin
            @(posedge hclk);
            waited++;
        end
        do begin
            @(posedge hclk);
            waited++;
        end while (edge_in_ready() !== 1'b1 && waited < OFFER_LIMIT_CYCLES);
        if (edge_in_ready() !== 1'b1) ready_missed = 1'b1;
    endtask

    // status requests back to back, then a scale-set commit if asked, each word held until it is taken
    task automatic offer_requests(input int count, input bit commit_behind, output bit all_taken);
        logic [15:0] words[$];
        int waited;
        for (int k = 0; k < count; k++) words.push_back(16'h3000);
        if (commit_behind) begin
            words.push_back(16'h2002);
            repeat (3) words.push_back(16'h0000);
        end
        all_taken = 1'b1;

        // a case can open right at an hclk edge. The first word then waits for the drive delay, because a word
        // put on the link in the edge's own time step may or may not be taken there, depending on the order in
        // which the simulator evaluates the edge.
        if ($realtime == hclk_rise_time) #(DRIVE_DELAY_NS);
        for (int k = 0; k < words.size() && all_taken; k++) begin
            host_in_valid = 1'b1;
            host_in_data = words[k];
            host_in_last = k < count || k == words.size() - 1;
            waited = 0;
            do begin
                @(posedge hclk);
                waited++;
            end while ((edge_in_ready() !== 1'b1 || edge_hrst_n() !== 1'b1) && waited < OFFER_LIMIT_CYCLES);
            all_taken = edge_in_ready() === 1'b1 && edge_hrst_n() === 1'b1;
            if (all_taken && k < count) requests_taken++;
            #(DRIVE_DELAY_NS);
        end
        host_in_valid = 1'b0;
        host_in_last = 1'b0;
    endtask

    function automatic real earliest(input real first[$], input real second[$]);
        real value;
        value = 1.0e15;
        foreach (first[k]) if (first[k] < value) value = first[k];
        foreach (second[k]) if (second[k] < value) value = second[k];
        return value;
    endfunction

    function automatic real latest(input real first[$], input real second[$]);
        real value;
        value = -1.0e15;
        foreach (first[k]) if (first[k] > value) value = first[k];
        foreach (second[k]) if (second[k] > value) value = second[k];
        return value;
    endfunction

    // host_out_ready is high throughout, so a first word put out at the second edge is taken at the third
    function automatic bit closed_by_srst(input real start);
        foreach (srst_falls[k]) begin
            if (start > srst_falls[k] && start <= srst_falls[k] + 3.0 * HCLK_PERIOD_NS) return 1'b1;
        end
        return 1'b0;
    endfunction

    // packets of the case by start: complete status packets after the last fall and between the falls, and
    // truncated ones that no reset of the case explains
    function automatic void count_packets(input real first_fall, input real last_fall, output int answers,
                                          output int between, output int others, output bit ordered);
        longint counter;
        answers = 0;
        between = 0;
        others = 0;
        ordered = 1'b1;
        counter = -1;
        foreach (packet_starts[k]) begin
            if (packet_starts[k] <= first_fall) continue;
            if (packet_answers[k] && packet_starts[k] > last_fall) begin
                answers++;
                if (packet_counters[k] < counter) ordered = 1'b0;
                counter = packet_counters[k];
            end else if (packet_answers[k]) begin
                between++;
            end else if (!packet_cut[k] && !closed_by_srst(packet_starts[k])) begin
                others++;
            end
        end
    endfunction

    function automatic string case_times();
        string text;
        text = "";
        foreach (srst_falls[k]) begin
            text = {text, text == "" ? "" : " and ", $sformatf("srst_n low %0.1f to %0.1f ns", srst_falls[k] - case_edge,
                                                                 k < srst_rises.size() ? srst_rises[k] - case_edge : -1.0)};
        end
        foreach (hrst_falls[k]) begin
            text = {text, text == "" ? "" : " and ", $sformatf("hrst_n low %0.1f to %0.1f ns", hrst_falls[k] - case_edge,
                                                                 k < hrst_rises.size() ? hrst_rises[k] - case_edge : -1.0)};
        end
        return {text, " after an hclk edge"};
    endfunction

    // answers, then a quiet spell in which no further packet may start, and one error line for a failing case
    task automatic case_verdict(input string label, input int offered, input bit all_taken, input string problem,
                                output bit passed);
        real first_fall;
        real last_fall;
        real first_rise;
        real last_rise;
        real last_taken;
        int taken;
        int dropped;
        int after;
        int between;
        int answers;
        int early_answers;
        int others;
        int flags;
        int waited;
        bit ordered;
        bit two_resets;
        string text;
        first_fall = earliest(srst_falls, hrst_falls);
        last_fall = latest(srst_falls, hrst_falls);
        first_rise = earliest(srst_rises, hrst_rises);
        last_rise = latest(srst_rises, hrst_rises);
        two_resets = srst_falls.size() + hrst_falls.size() > 1;

        // requests taken after the last release, between the resets, and as srst_n fell
        taken = take_times.size();
        dropped = 0;
        after = 0;
        between = 0;
        foreach (take_times[k]) begin
            if (take_dropped[k]) dropped++;
            else if (take_times[k] > last_rise) after++;
            else if (take_times[k] > first_rise && take_times[k] < last_fall) between++;
        end
        last_taken = taken > 0 ? take_times[taken - 1] : $realtime;

        waited = 0;
        count_packets(first_fall, last_fall, answers, early_answers, others, ordered);
        while (answers < after && waited < ANSWER_LIMIT_CYCLES) begin
            @(posedge hclk);
            waited++;
            count_packets(first_fall, last_fall, answers, early_answers, others, ordered);
        end
        repeat (QUIET_CYCLES) @(posedge hclk);
        while (packet_words.size() > 0 && waited < ANSWER_LIMIT_CYCLES) begin
            @(posedge hclk);
            waited++;
        end
        count_packets(first_fall, last_fall, answers, early_answers, others, ordered);
        flags = lost_flags_seen - case_flags;
        note($sformatf("%0d requests taken, %0d after the last release, %0d between the resets, %0d as srst_n fell; %0d answers after the last fall, %0d between",
                       taken, after, between, dropped, answers, early_answers));

        passed = all_taken && taken == offered && answers == after && early_answers <= between && others == 0
                 && ordered && flags == 0 && !ready_missed && problem == "";
        if (!passed) begin
            error_count++;
            text = $sformatf("%s: %0d of %0d requests taken, %0d after the last release", label, taken, offered, after);
            if (two_resets) text = {text, $sformatf(", %0d between the resets", between)};
            if (dropped > 0) text = {text, $sformatf(", %0d as srst_n fell", dropped)};
            text = {text, $sformatf("; %0d status packets started after the last fall within %0.1f us", answers,
                                    ($realtime - last_taken) / 1000.0)};
            if (two_resets) text = {text, $sformatf(", %0d between the falls", early_answers)};
            text = {text, $sformatf(", lost flag %s", flags > 0 ? "set" : "clear")};
            if (others > 0) text = {text, $sformatf(", %0d truncated packets that no srst_n explains", others)};
            if (!ordered) text = {text, ", spectrum counters out of order"};
            if (ready_missed) text = {text, ", host_in_ready did not rise after the first reset"};
            if (!all_taken || taken < offered) text = {text, $sformatf(", request %0d not taken", taken + 1)};
            if (problem != "") text = {text, ", ", problem};
            $error("reset_requests: %s", text);
        end
    endtask

    // a reset that falls just after hclk edge `position` of a burst of requests taken back to back from edge 1.
    // Up to edge 7 the burst goes on across the reset, and the later edges meet its answers leaving. Two more
    // requests follow a few idle cycles after the release.
    task automatic traffic_case(input bit host, input int length, input int position, output bit passed);
        bit first_taken;
        bit later_taken;
        int gap;
        string label;
        open_case($sformatf("%s %0d cycles in traffic at edge %0d", host ? "hrst_n" : "srst_n", length, position));
        gap = case_step % 4;
        fork
            begin
                offer_requests(TRAFFIC_REQUESTS, 1'b0, first_taken);
                offers_done = 1'b1;
                wait (case_released);
                if (gap > 0) begin
                    repeat (gap) @(posedge hclk);
                    #(DRIVE_DELAY_NS);
                end
                offer_requests(LATER_REQUESTS, 1'b0, later_taken);
            end
            begin
                wait (requests_taken >= 1 || offers_done);
                repeat (position - 1) @(posedge hclk);
                case_edge = $realtime;
                #(case_phase_ns);
                if (host) hold_hrst(length * HCLK_PERIOD_NS);
                else hold_srst(length * sclk_period_ns);
                case_released = 1'b1;
            end
        join
        label = $sformatf("%s low for %0d %s cycles from %0.1f ns after edge %0d of %0d requests taken back to back from edge 1, %0d more from %0d idle hclk cycles later",
                          host ? "hrst_n" : "srst_n", length, host ? "hclk" : "sclk", case_phase_ns, position,
                          TRAFFIC_REQUESTS, LATER_REQUESTS, gap);
        case_verdict(label, TRAFFIC_REQUESTS + LATER_REQUESTS, first_taken && later_taken, "", passed);
        close_case();
    endtask

    function automatic string pair_name(reset_pair_t pair, int spacing);
        case (pair)
            SRST_IN_HRST: return "srst_n inside hrst_n";
            HRST_IN_SRST: return "hrst_n inside srst_n";
            HRST_ENDS_FIRST: return "srst_n falling inside hrst_n and ending after it";
            SRST_ENDS_FIRST: return "hrst_n falling inside srst_n and ending after it";
            SRST_AFTER_HRST: return $sformatf("srst_n %0d hclk cycles after hrst_n", spacing);
            HRST_AFTER_SRST: return $sformatf("hrst_n %0d hclk cycles after srst_n", spacing);
            SRST_AFTER_READY: return $sformatf("srst_n %0d hclk cycles after host_in_ready rises behind hrst_n", spacing);
            HRST_AFTER_READY: return $sformatf("hrst_n %0d hclk cycles after host_in_ready rises behind srst_n", spacing);
            default: return spacing == 2 ? "both resets falling and released together"
                                         : $sformatf("%s first, both released together", spacing == 0 ? "srst_n" : "hrst_n");
        endcase
    endfunction

    // 0 to 14 hclk cycles after host_in_ready rises, the later ones when answers to requests taken between
    // the resets are leaving
    function automatic int ready_spacing(reset_pair_t pair, int spacing);
        int cycles[5] = '{0, 1, 3, 9, 14};
        if (pair == SRST_AFTER_READY || pair == HRST_AFTER_READY) return cycles[spacing];
        return spacing;
    endfunction

    // two resets from a phase after an hclk edge. spacing is 0 or 1 for ends 0.45 sclk or 1.6 hclk periods apart,
    // a gap of whole hclk cycles between one reset and the next, or the order of the falls of two released
    // together. The requests are offered from the first fall, or a few idle cycles after the last release.
    int pair_gap_step = 0;

    task automatic pair_case(input reset_pair_t pair, input bit long_reset, input int spacing, input bit early,
                             output bit passed);
        real srst_length;
        real hrst_length;
        real apart;
        real srst_fall;
        real srst_rise;
        real hrst_fall;
        real hrst_rise;
        int gap;
        bit all_taken;
        string label;
        srst_length = (long_reset ? 10 : 2) * sclk_period_ns;
        hrst_length = (long_reset ? 10 : 2) * HCLK_PERIOD_NS;
        apart = spacing == 0 ? 0.45 * sclk_period_ns : 1.6 * HCLK_PERIOD_NS;
        srst_fall = 0.0;
        hrst_fall = 0.0;
        case (pair)
            SRST_IN_HRST: begin
                srst_fall = 1.3 * HCLK_PERIOD_NS;
                srst_rise = srst_fall + srst_length;
                hrst_rise = srst_rise + apart;
            end
            HRST_IN_SRST: begin
                hrst_fall = 0.75 * sclk_period_ns;
                hrst_rise = hrst_fall + hrst_length;
                srst_rise = hrst_rise + apart;
            end
            HRST_ENDS_FIRST: begin
                hrst_rise = hrst_length;
                srst_fall = hrst_rise - 1.5 * HCLK_PERIOD_NS;
                srst_rise = hrst_rise + apart;
            end
            SRST_ENDS_FIRST: begin
                srst_rise = srst_length;
                hrst_fall = 0.75 * sclk_period_ns;
                hrst_rise = (srst_rise > hrst_fall + 2.0 * HCLK_PERIOD_NS ? srst_rise : hrst_fall + 2.0 * HCLK_PERIOD_NS) + apart;
            end
            SRST_AFTER_HRST: begin
                hrst_rise = hrst_length;
                srst_fall = hrst_rise + spacing * HCLK_PERIOD_NS + 0.45 * sclk_period_ns;
                srst_rise = srst_fall + srst_length;
            end
            HRST_AFTER_SRST: begin
                srst_rise = srst_length;
                hrst_fall = srst_rise + spacing * HCLK_PERIOD_NS + 0.45 * sclk_period_ns;
                hrst_rise = hrst_fall + hrst_length;
            end
            RELEASED_TOGETHER: begin
                if (spacing == 0) hrst_fall = 0.75 * sclk_period_ns;
                if (spacing == 1) srst_fall = 0.75 * sclk_period_ns;
                srst_rise = srst_fall + srst_length > hrst_fall + hrst_length ? srst_fall + srst_length : hrst_fall + hrst_length;
                hrst_rise = srst_rise;
            end
            default: begin
                srst_rise = srst_length;
                hrst_rise = hrst_length;
            end
        endcase
        open_case(pair_name(pair, spacing));
        gap = early ? 0 : pair_gap_step % 4;
        if (!early) pair_gap_step++;
        @(posedge hclk);
        case_edge = $realtime;
        #(case_phase_ns);
        fork
            begin
                if (pair == SRST_AFTER_READY) begin
                    hold_hrst(hrst_length);
                    wait_ready_rise();
                    repeat (spacing) @(posedge hclk);
                    #(case_phase_ns);
                    hold_srst(srst_length);
                end else if (pair == HRST_AFTER_READY) begin
                    hold_srst(srst_length);
                    wait_ready_rise();
                    repeat (spacing) @(posedge hclk);
                    #(case_phase_ns);
                    hold_hrst(hrst_length);
                end else begin
                    fork
                        begin
                            #(srst_fall);
                            hold_srst(srst_rise - srst_fall);
                        end
                        begin
                            #(hrst_fall);
                            hold_hrst(hrst_rise - hrst_fall);
                        end
                    join
                end
                case_released = 1'b1;
            end
            begin
                if (!early) begin
                    wait (case_released);
                    if (gap > 0) begin
                        repeat (gap) @(posedge hclk);
                        #(DRIVE_DELAY_NS);
                    end
                end
                offer_requests(PAIR_REQUESTS, 1'b0, all_taken);
            end
        join
        label = {pair_name(pair, spacing), ", ", case_times()};
        if (early) label = {label, $sformatf(", %0d requests offered from the first fall", PAIR_REQUESTS)};
        else label = {label, $sformatf(", %0d requests from %0d idle hclk cycles after the last release", PAIR_REQUESTS, gap)};
        case_verdict(label, PAIR_REQUESTS, all_taken, "", passed);
        close_case();
    endtask

    // the shortest hrst_n with a request offered in every hclk cycle from the fall, so from the first cycle with
    // host_in_ready high: twelve requests, or three and a scale-set commit behind them
    task automatic flood_case(input bit commit_behind, output bit passed);
        int count;
        int waited;
        bit all_taken;
        string problem;
        string label;
        count = commit_behind ? 3 : FLOOD_REQUESTS;
        open_case(commit_behind ? "commit behind requests after hrst_n" : "flood after hrst_n");
        problem = "";
        @(posedge hclk);
        case_edge = $realtime;
        #(case_phase_ns);
        fork
            begin
                hold_hrst(2.0 * HCLK_PERIOD_NS);
                case_released = 1'b1;
            end
            offer_requests(count, commit_behind, all_taken);
        join

        // the commit's acknowledge
        if (commit_behind && all_taken) begin
            waited = 0;
            do begin
                @(posedge hclk);
                waited++;
            end while (edge_in_ready() !== 1'b1 && waited < ANSWER_LIMIT_CYCLES);
            if (waited == 1) problem = "host_in_ready high in the cycle after the commit's last word";
            else if (edge_in_ready() !== 1'b1) problem = $sformatf("commit not acknowledged in %0d hclk cycles", waited);
            else note($sformatf("commit acknowledged %0d hclk cycles after its last word", waited));
            scale_pending = scale_from_registers();
            scale_pending_valid = 1'b1;
            scale_pending_cycle = cycle;
        end
        if (take_times.size() == count) begin
            note($sformatf("%0d requests taken in %0.0f hclk cycles from %0.1f ns after the release", count,
                           (take_times[count - 1] - take_times[0]) / HCLK_PERIOD_NS + 1.0,
                           take_times[0] - hrst_rises[0]));
        end
        label = $sformatf("%s %s", case_times(), commit_behind
                          ? "with 3 requests and a scale-set commit offered back to back from the fall"
                          : $sformatf("with %0d requests offered one in every hclk cycle from the fall", count));
        case_verdict({"shortest hrst_n, ", label}, count, all_taken, problem, passed);
        close_case();
    endtask

    task automatic run_reset_requests();
        int lengths[2] = '{2, 40};
        int traffic_edges[13] = '{1, 2, 3, 4, 5, 6, 7, 9, 12, 15, 19, 24, 30};
        int passed;
        int failed;
        bit ok;
        logic [15:0] scale_words[$];
        power_up();
        phase_name = "idle status";
        repeat (100) @(posedge sclk);
        check_status(0, 0, 0, 0);
        passed = 0;
        failed = 0;
        for (int host = 0; host < 2; host++) begin
            foreach (lengths[l]) begin
                for (int count = 1; count <= 3; count++) begin
                    for (int gap = 0; gap < REQUEST_GAPS; gap++) begin
                        reset_request_case(host, lengths[l], count, gap, ok);
                        if (ok) passed++;
                        else failed++;
                    end
                end
            end
        end
        note($sformatf("one reset after the requests: %0d passed, %0d failed", passed, failed));

        // requests in mid-traffic across a reset
        for (int host = 0; host < 2; host++) begin
            foreach (lengths[l]) begin
                foreach (traffic_edges[k]) begin
                    traffic_case(host, lengths[l], traffic_edges[k], ok);
                    if (ok) passed++;
                    else failed++;
                end
            end
        end

        // two resets
        for (int pair = SRST_IN_HRST; pair <= RELEASED_TOGETHER; pair++) begin
            int spacings;
            case (pair)
                SRST_AFTER_HRST, HRST_AFTER_SRST: spacings = 4;
                SRST_AFTER_READY, HRST_AFTER_READY: spacings = 5;
                RELEASED_TOGETHER: spacings = 3;
                default: spacings = 2;
            endcase
            for (int long_reset = 0; long_reset < 2; long_reset++) begin
                for (int spacing = 0; spacing < spacings; spacing++) begin
                    for (int early = 0; early < 2; early++) begin
                        pair_case(reset_pair_t'(pair), long_reset, ready_spacing(reset_pair_t'(pair), spacing), early, ok);
                        if (ok) passed++;
                        else failed++;
                    end
                end
            end
        end

        // a flood after the shortest hrst_n, and a commit behind three requests
        phase_name = "scale set";
        scale_words = '{16'h0005, 16'd9, 16'd4, 16'd0};
        write_registers(12'h010, scale_words);
        for (int commit_behind = 0; commit_behind < 2; commit_behind++) begin
            for (int k = 0; k < PHASES; k++) begin
                flood_case(commit_behind, ok);
                if (ok) passed++;
                else failed++;
            end
        end

        phase_name = "end";
        $display("reset_requests: %0d passed, %0d failed", passed, failed);
    endtask

    // clamp flags
    // constant samples put nearly all power into slot 0, or into slot C - 1 when turned. With DET_SHIFT 0 every
    // large pattern saturates the detector there, and a word then clamps in the fold at its 257th update,
    // never earlier
    localparam logic [15:0] LARGE_X = {8'sd100, 8'sd0};
    localparam logic [15:0] SMALL_X = {8'sd6, -8'sd3};
    localparam logic [15:0] SMALL_Y = {-8'sd2, 8'sd5};
    localparam int CLAMP_LENGTH = 257;
    localparam int CLAMP_LOAD = 6;

    typedef enum int {X_ONLY, EQUAL, HIGH_LOW_HIGH, LOW_HIGH_LOW, SMALL} clamp_pattern_t;

    // Y for X = LARGE_X: Q upper, U upper, Q and V upper with U lower, Q and V lower with U upper
    function automatic logic [15:0] pattern_y(clamp_pattern_t pattern);
        case (pattern)
            X_ONLY: return 16'h0000;
            EQUAL: return LARGE_X;
            HIGH_LOW_HIGH: return {-8'sd50, -8'sd50};
            LOW_HIGH_LOW: return {8'sd90, 8'sd90};
            default: return SMALL_Y;
        endcase
    endfunction

    function automatic void set_pattern(clamp_pattern_t pattern, bit tone = 1'b0);
        constant_x = pattern == SMALL ? SMALL_X : LARGE_X;
        constant_y = pattern_y(pattern);
        constant_tone = tone;
    endfunction

    // constant samples from the first pair of a block on
    function automatic void switch_samples(logic [15:0] x, logic [15:0] y, longint block);
        switch_x = x;
        switch_y = y;
        switch_pairs = block * CHANNELS;
    endfunction

    function automatic void switch_pattern(clamp_pattern_t pattern, longint block);
        switch_samples(pattern == SMALL ? SMALL_X : LARGE_X, pattern_y(pattern), block);
    endfunction

    // the pattern and length of the next sub-integration, set while this one is dumped
    task automatic next_sub_integration(input clamp_pattern_t pattern, input int length = 0, input bit tone = 1'b0);
        logic [15:0] data[$];
        wait_packet_words(HEADER_WORDS);
        set_pattern(pattern, tone);
        if (length > 0) begin
            data = '{16'(length), 16'd0};
            write_registers(12'h012, data);
            commit(3'b010, 0);
        end
        wait_profiles(1);
    endtask

    // the profile just checked must have come from the stimulus meant for it
    function automatic void clamp_setup(logic [7:0] flags, int fold_first, int detector_first,
                                        int fold_slot = CHANNELS - 1);
        if ({detector_clamps_expected, fold_clamps_expected} != flags || fold_clamp_first != fold_first
            || detector_clamp_first != detector_first || (fold_first >= 0 && fold_clamp_slot != fold_slot)) begin
            fail($sformatf("bench set-up: profile %0d gives clamp flags %02h, first clamps at spectra %0d and %0d, meant %02h, %0d and %0d",
                           previous_number, {detector_clamps_expected, fold_clamps_expected}, fold_clamp_first,
                           detector_clamp_first, flags, fold_first, detector_first));
        end
    endfunction

    function automatic logic [3:0] spectrum_detector_clamps(longint count);
        longint stokes[CHANNELS][4];
        int sides[CHANNELS][4];
        logic [3:0] clamps;
        clamps = '0;
        block_stokes(epoch, int'(epoch.zero_block + count), scale_current.fft_shift, scale_current.det_shift, stokes,
                     sides);
        for (int p = 0; p < CHANNELS; p++) for (int s = 0; s < 4; s++) if (sides[p][s] != 0) clamps[s] = 1'b1;
        return clamps;
    endfunction

    // samples that put one Stokes value of slot 0 exactly on a bound of the detector after the shift
    // slot 0 of constant samples v is a sum of filter outputs, the same for I and Q, so the Stokes values are
    // sums and differences of two pair sums of squares, which are searched for a window of 2^DET_SHIFT
    function automatic void exact_bound_samples(output int det_shift, output logic [15:0] high_x,
                                                output logic [15:0] high_y, output logic [15:0] low_x,
                                                output logic [15:0] low_y);
        longint parts[128];
        longint sums[$];
        bit found_high;
        bit found_low;
        det_shift = -1;
        for (int v = 0; v < 128; v++) begin
            channel_vector_t re;
            channel_vector_t im;
            int history[4];
            for (int t = 0; t < 4; t++) history[t] = v;
            for (int n = 0; n < MAX_CHANNELS; n++) begin
                re[n] = n < CHANNELS ? filter_output(CHANNELS, n, history, taps) : 0;
                im[n] = 0;
            end
            fft(CHANNELS, 0, re, im);
            parts[v] = re[0];
        end
        for (int a = 0; a < 128; a++) begin
            for (int b = a; b < 128; b++) begin
                sums.push_back(((parts[a] * parts[a] + parts[b] * parts[b]) << 14) | (a << 7) | b);
            end
        end
        sums.sort();
        for (int shift = 0; shift < 8 && det_shift < 0; shift++) begin
            longint width;
            width = 64'sd1 << shift;
            found_high = 1'b0;
            found_low = 1'b0;
            foreach (sums[k]) begin
                longint sum;
                longint match;
                sum = sums[k] >>> 14;

                // I = first + second within (2^23 - 1) x 2^shift and 2^(23 + shift) - 1
                if (!found_high && find_sum(sums, (DETECTOR_HIGH << shift) - sum, width, match)) begin
                    found_high = 1'b1;
                    high_x = {8'(match >> 7), 8'(match & 127)};
                    high_y = {8'((sums[k] >> 7) & 127), 8'(sums[k] & 127)};
                end

                // Q = first - second within -2^(23 + shift) and -2^(23 + shift) + 2^shift - 1
                if (!found_low && find_sum(sums, sum - (64'sd1 << (23 + shift)), width, match)) begin
                    found_low = 1'b1;
                    low_x = {8'(match >> 7), 8'(match & 127)};
                    low_y = {8'((sums[k] >> 7) & 127), 8'(sums[k] & 127)};
                end
            end
            if (found_high && found_low) det_shift = shift;
        end
    endfunction

    // whether a pair sum lies in [low, low + width), found by bisection, with its sample values in match
    function automatic bit find_sum(ref longint sums[$], input longint low, input longint width, output longint match);
        int first;
        int last;
        first = 0;
        last = sums.size();
        while (first < last) begin
            int middle;
            middle = (first + last) / 2;
            if ((sums[middle] >>> 14) < low) first = middle + 1;
            else last = middle;
        end
        match = first < sums.size() ? sums[first] & 16383 : 0;
        return first < sums.size() && (sums[first] >>> 14) < low + width;
    endfunction

    task automatic run_clamp();
        phase_model_t model;
        longint count;
        int number;
        int det_shift;
        logic [15:0] high_x;
        logic [15:0] high_y;
        logic [15:0] low_x;
        logic [15:0] low_y;
        logic [15:0] data[$];
        power_up();
        constant_data = 1'b1;
        phase_name = "configure";
        exact_bound_samples(det_shift, high_x, high_y, low_x, low_y);
        if (det_shift < 0) begin
            fail("bench set-up: no constant samples reach both bounds of the detector exactly");
            return;
        end
        note($sformatf("DET_SHIFT %0d: I at the upper bound from X %04h Y %04h, Q at the lower from X %04h Y %04h",
                       det_shift, high_x, high_y, low_x, low_y));
        model = random_model();
        model.state.diff1 = '0;
        model.state.diff2 = '0;
        model.state.diff3 = '0;
        write_configuration(model, 16'h0000, 16'h0000, CLAMP_LENGTH);
        set_pattern(X_ONLY, 1'b1);
        arm(0);

        // each bound of each parameter, alone in its profile, in the fold on the last vector
        phase_name = "Q upper";
        next_sub_integration(EQUAL, 0, 1'b1);
        clamp_setup(8'h33, CLAMP_LENGTH - 1, 0);
        phase_name = "U upper";
        next_sub_integration(HIGH_LOW_HIGH, 0, 1'b1);
        clamp_setup(8'h55, CLAMP_LENGTH - 1, 0);
        phase_name = "Q and V upper, U lower";
        next_sub_integration(LOW_HIGH_LOW, 0, 1'b1);
        clamp_setup(8'hff, CLAMP_LENGTH - 1, 0);

        // Q delivered at -2^23 exactly, 256 times, ends exactly at the fold's lower bound. The bench keeps one
        // waiting scale set, so a scale set is committed only in the dump after the header that shows the
        // previous one.
        phase_name = "Q and V lower, U upper";
        wait_packet_words(HEADER_WORDS);
        constant_x = low_x;
        constant_y = low_y;
        constant_tone = 1'b0;
        data = '{16'(det_shift), 16'(CLAMP_LENGTH - 1), 16'd0};
        write_registers(12'h011, data);
        commit(3'b010, 0);
        wait_profiles(1);
        clamp_setup(8'hff, CLAMP_LENGTH - 1, 0);
        phase_name = "Q at both lower bounds";
        next_sub_integration(SMALL);
        if (detector_exact[1] != 2'b10 || fold_exact[1] != 2'b10 || fold_clamps_expected != 4'd0
            || detector_clamps_expected[1] || !detector_clamps_expected[0]) begin
            fail("bench set-up: Q does not reach both lower bounds exactly, or I does not clamp");
        end
        phase_name = "after the clamps";
        wait_packet_words(HEADER_WORDS);
        set_pattern(X_ONLY);
        data = '{16'd0, 16'd300, 16'd0};
        write_registers(12'h011, data);
        commit(3'b010, 0);
        wait_profiles(1);
        clamp_setup(8'h00, -1, -1);
        number = previous_number;

        // hrst_n aborts a sub-integration after its fold clamps, and the next one starts clear
        phase_name = "hrst after clamps";
        count = counter_now();
        data = '{16'd8, 16'd0};
        write_registers(12'h012, data);
        commit(3'b010, 0);
        while (counter_now() < count + CLAMP_LENGTH + 11) @(posedge sclk);
        set_pattern(SMALL);
        pulse_hrst(3);
        phase_name = "after hrst";
        wait_profiles(1);
        clamp_setup(8'h00, -1, -1);
        if (previous_number != number + 2) fail("bench set-up: hrst_n met no sub-integration");

        // the last spectrum alone clamps. A block of large samples alone stays clear of the detector's
        // bound, because the filter bank weights the newest block with the smallest quarter of its taps.
        phase_name = "srst";
        pulse_srst(4);
        arm(CLAMP_LOAD);
        phase_name = "clamp on the last spectrum";
        switch_pattern(EQUAL, epoch.zero_block + CLAMP_LOAD + 6);
        wait_profiles(1);
        clamp_setup(8'h50, -1, 7);

        // srst_n after clamps; then the spectra that the dump skips clamp and the folded ones do not
        phase_name = "srst after clamps";
        set_pattern(SMALL);
        pulse_srst(4);
        arm(CLAMP_LOAD);
        phase_name = "clamps while dumped";
        switch_pattern(HIGH_LOW_HIGH, epoch.zero_block + CLAMP_LOAD + 7);
        wait_profiles(1);
        clamp_setup(8'h00, -1, -1);
        if (previous_first != CLAMP_LOAD || spectrum_detector_clamps(CLAMP_LOAD + 8) == 4'd0) begin
            fail("bench set-up: the first spectrum after the sub-integration does not clamp");
        end

        // the first spectrum alone clamps, after two blocks of large samples that end where it begins
        phase_name = "srst, clamp on the first spectrum";
        set_pattern(SMALL);
        pulse_srst(4);
        data = '{16'(det_shift)};
        write_registers(12'h011, data);
        arm(CLAMP_LOAD);
        phase_name = "clamp on the first spectrum";
        switch_samples({8'sd127, 8'sd127}, 16'h0000, epoch.zero_block + CLAMP_LOAD - 2);
        while (switch_pairs >= 0) @(negedge sclk);
        switch_pattern(SMALL, epoch.zero_block + CLAMP_LOAD);
        wait_packet_words(HEADER_WORDS);
        constant_x = high_x;
        constant_y = high_y;
        data = '{16'(CLAMP_LENGTH), 16'd0};
        write_registers(12'h012, data);
        commit(3'b010, 0);
        wait_profiles(1);
        clamp_setup(8'h30, -1, 0);
        if (spectrum_detector_clamps(CLAMP_LOAD + 1) != 4'd0) fail("bench set-up: the second spectrum clamps");

        // I delivered at 2^23 - 1 exactly clamps in the fold alone
        phase_name = "I at the upper bound";
        wait_profiles(1);
        clamp_setup(8'h01, CLAMP_LENGTH - 1, -1, 0);
        if (detector_exact[0] != 2'b01) fail("bench set-up: I does not reach the detector's upper bound exactly");

        for (int s = 0; s < 4; s++) begin
            for (int bound = s == 0 ? 0 : 1; bound >= 0; bound--) begin
                for (int unit = 0; unit < 2; unit++) begin
                    if (!single_bound_seen[unit][s][bound]) begin
                        fail($sformatf("bench set-up: no profile clamps %s in the %s only at its %s bound",
                                       stokes_name(s), unit == 0 ? "fold" : "detector", bound == 0 ? "upper" : "lower"));
                    end
                end
            end
        end
    endtask

    // first starts against a clear
    // the sample side's clear after hrst_n ends about this many sclk cycles after the host domain leaves reset:
    // two cycles of the synchronizer, a short abort and the 512 of the clear. The cases below need it only to
    // within a few cycles.
    localparam int HRST_CLEAR_END = CLEAR_CYCLES + 6;
    localparam int START_WORDS = HEADER_WORDS + 256;
    localparam real START_LIMIT_US = 60.0;

    // cycle at which pair n of the epoch forms, for a stream without gaps since its first sample
    function automatic longint planned_pair_cycle(longint pair);
        return epoch.start_cycle + 1 + 2 * pair;
    endfunction

    // last block whose first pair forms by a cycle
    function automatic longint block_by(longint at_cycle);
        return (at_cycle - epoch.start_cycle - 1) / (2 * CHANNELS);
    endfunction

    // pps on the X sample right after the first pair of the block ahead, which makes this block spectrum 0
    task automatic pps_before(input longint block);
        longint pps_cycle;
        pps_cycle = planned_pair_cycle((block - 1) * CHANNELS) + 1;
        if (pps_cycle - last_ack_cycle <= longint'(1000.0 / sclk_period_ns) + 2 || cycle >= pps_cycle - 1) begin
            fail($sformatf("bench set-up: arm acknowledged at cycle %0d, too late for a pps at cycle %0d at cycle %0d",
                           last_ack_cycle, pps_cycle, cycle));
        end
        while (cycle < pps_cycle - 2) @(negedge sclk);
        pps_request = 1'b1;
        running_known = 1'b0;
        wait_pps();
        if (epoch.pps_cycle != pps_cycle || epoch.zero_block != block) begin
            fail($sformatf("bench set-up: pps at cycle %0d with spectrum 0 at block %0d, meant %0d and %0d",
                           epoch.pps_cycle, epoch.zero_block, pps_cycle, block));
        end
    endtask

    // srst_n that cuts the profile of the last case, which is judged as the first after its arm; released
    // gives the last sclk cycle before the release
    task automatic srst_after_case(output longint released, input int idle_cycles = 2);
        pulse_srst(4, 1'b0, 1'b0, idle_cycles, 1'b1);
        released = cycle;
        wait_packet_words_gone();
        first_profile_expected = 1'b0;
    endtask

    // the first sample comes shift cycles later than in early_arm, so the clear ends 2C - 1 - shift cycles
    // after the first pair of the last block that starts in it, which the pps makes spectrum 0. For any delay
    // below 2C - 1 cycles from that pair to the block's entry into the FFT, less than a block of the clear is
    // left there, and the first sub-integration starts at spectrum 0.
    task automatic start_in_srst_clear(input int shift);
        longint released;
        longint clear_end;
        longint zero;
        srst_after_case(released, EARLY_IDLE_CYCLES + shift);
        clear_end = released + 2 + CLEAR_CYCLES;
        phase_name = $sformatf("load count 0 in the clear after srst_n, %0d cycles to its end from spectrum 0",
                               2 * CHANNELS - 1 - shift);
        write_configuration(random_model(), 16'b0000, det_shift_for(9, 4'b0000), 2);
        commit(3'b100, 0);
        while (epoch.start_cycle < 0) @(negedge sclk);
        zero = block_by(clear_end);
        if (clear_end - planned_pair_cycle(zero * CHANNELS) != 2 * CHANNELS - 1 - shift) begin
            fail($sformatf("bench set-up: clear ends at cycle %0d, %0d cycles after the first pair of block %0d",
                           clear_end, clear_end - planned_pair_cycle(zero * CHANNELS), zero));
        end
        pps_before(zero);
        note($sformatf("pps %0d cycles before the clear ends", clear_end - epoch.pps_cycle));
        wait_packet_words(START_WORDS, START_LIMIT_US);
    endtask

    // hrst_n released so that its clear ends about end_offset cycles after the first pair of a block, and the
    // pps makes that block spectrum 0
    task automatic start_in_hrst_clear(input int end_offset);
        longint released;
        longint settled;
        longint clear_end;
        longint zero;
        bit done;
        srst_after_case(released);
        phase_name = $sformatf("load count 0 in the clear after hrst_n, about %0d cycles to its end from spectrum 0",
                               end_offset);
        settled = released + 2 + CLEAR_CYCLES + 2 * CHANNELS;
        while (cycle < settled) @(posedge sclk);
        done = 1'b0;
        for (int delta = 0; delta < 2 && !done; delta++) begin
            int offset;
            offset = (end_offset + delta - HRST_CLEAR_END) % (2 * CHANNELS);
            pulse_hrst_at_offset(offset < 0 ? offset + 2 * CHANNELS : offset, done);
        end
        if (!done) begin
            fail("bench set-up: no host reset reached the block offset");
            return;
        end
        clear_end = sclk_edges_by($realtime + 1.5 * HCLK_PERIOD_NS) + HRST_CLEAR_END;
        write_configuration(random_model(), 16'b0000, det_shift_for(9, 4'b0000), 2);
        commit(3'b100, 0);
        zero = block_by(clear_end);
        pps_before(zero);
        note($sformatf("pps about %0d cycles before the clear ends, spectrum 0 about %0d", clear_end - epoch.pps_cycle,
                       clear_end - planned_pair_cycle(zero * CHANNELS)));
        wait_packet_words(START_WORDS, START_LIMIT_US);
    endtask

    // hrst_n falls offset sclk cycles after the first pair of spectrum 0 forms, before the arm's load count.
    // The clear then runs past the load count, so the first sub-integration starts two blocks after the first
    // block that enters once the clear has ended, taken here to within a block either way.
    task automatic hrst_at_spectrum_zero(input longint load, input int offset);
        longint released;
        longint settled;
        longint zero;
        longint target;
        longint after_clear;
        longint first;
        srst_after_case(released);
        phase_name = $sformatf("hrst_n %0d cycles from the first pair of spectrum 0, load count %0d", offset, load);
        settled = released + 2 + CLEAR_CYCLES + 2 * CHANNELS;
        write_configuration(random_model(), 16'b0000, det_shift_for(9, 4'b0000), 2);
        commit(3'b100, load);
        while (cycle < settled || cycle < last_ack_cycle + longint'(1000.0 / sclk_period_ns) + 2 * CHANNELS) begin
            @(posedge sclk);
        end
        zero = block_by(cycle) + 3;
        pps_before(zero);
        target = planned_pair_cycle(zero * CHANNELS) + offset;
        if (cycle >= target) fail($sformatf("bench set-up: cycle %0d already past the reset at cycle %0d", cycle, target));
        while (cycle < target) @(posedge sclk);
        #(0.3 * sclk_period_ns);
        hold_hrst(2.0 * HCLK_PERIOD_NS);
        repeat (2) @(posedge hclk);
        after_clear = block_by(cycle + HRST_CLEAR_END) + 1 - zero;
        note($sformatf("spectrum %0d is about the first to start after the clear", after_clear));
        wait_packet_words(START_WORDS, START_LIMIT_US);
        if (epoch.pair_cycle[zero * CHANNELS] != planned_pair_cycle(zero * CHANNELS)) begin
            fail($sformatf("bench set-up: the first pair of spectrum 0 formed at cycle %0d, not %0d",
                           epoch.pair_cycle[zero * CHANNELS], planned_pair_cycle(zero * CHANNELS)));
        end
        if (packet_words.size() > 2) begin
            first = {packet_words[2][15:0], packet_words[1]};
            if (first < after_clear + 1 || first > after_clear + 3) begin
                fail($sformatf("first profile starts at spectrum %0d, where spectrum %0d is the first to start after the clear",
                               first, after_clear));
            end
        end
    endtask

    // a second hrst_n that falls as a block is marked first after the clear of the one before. The marked block
    // reaches the fold in the second clear, and the next profile must follow that clear.
    task automatic hrst_twice(input int after_clear);
        longint second;
        phase_name = $sformatf("second hrst_n %0d sclk cycles after the clear of the first", after_clear);
        @(posedge hclk);
        #(HCLK_PERIOD_NS * 0.37);
        hold_hrst(2.0 * HCLK_PERIOD_NS);
        repeat (2) @(posedge hclk);
        second = cycle + HRST_CLEAR_END + after_clear;
        while (cycle < second) @(posedge sclk);
        #(0.3 * sclk_period_ns);
        hold_hrst(2.0 * HCLK_PERIOD_NS);
        repeat (8 * CHANNELS) @(posedge sclk);
    endtask

    task automatic run_clear_start();
        longint released;
        int step;
        power_up();
        for (int k = 0; k < 3; k++) start_in_srst_clear(k == 0 ? 0 : k == 1 ? CHANNELS / 2 : CHANNELS - 2);
        for (int k = 0; k < 3; k++) start_in_hrst_clear(k == 0 ? CHANNELS : k == 1 ? 3 * CHANNELS / 2 : 2 * CHANNELS - 2);
        for (int offset = -7; offset <= 2; offset++) hrst_at_spectrum_zero(3 + (offset + 7) % 5, offset);

        // a block marked first two blocks after the first clear ends, with the second reset falling across the
        // marking in steps
        srst_after_case(released);
        phase_name = "configure";
        write_configuration(random_model(), 16'b0000, det_shift_for(9, 4'b0000), 2);
        arm(0);
        wait_packet_words(HEADER_WORDS);
        step = CHANNELS / 4 < 2 ? 2 : CHANNELS / 4;
        for (int after = 4 * CHANNELS - 4; after <= 6 * CHANNELS + 4; after += step) hrst_twice(after);
        phase_name = "after the double host resets";
        wait_profiles(1);
    endtask

    // arm with load count 0
    localparam int ZERO_LENGTH = 400;
    localparam int MODEL_AHEAD = 300;
    localparam int COUNTER_LOAD = 12;

    // the counter reads 0 from the pps, so a commit for spectrum 12 whose last word is taken just after it is
    // accepted and folds spectra 12 on with its model
    task automatic counter_from_pps(input real last_word_ns);
        real released;
        real taken;
        phase_name = $sformatf("commit for spectrum %0d about %0.0f ns after the pps", COUNTER_LOAD, last_word_ns);
        pulse_srst(4);
        released = $realtime;
        last_rejected = 0;
        rejects_since_status = 0;
        reason_expected = 0;
        write_configuration(random_model(), 16'b0000, det_shift_for(9, 4'b0000), 16);
        #(released + 30000.0 - $realtime);
        commit(3'b100, 0);
        write_configuration(random_model(), registers[12'h010], registers[12'h011], 16);
        pps_before(block_by(cycle) + 3);
        #(pps_time + last_word_ns - 5.0 * HCLK_PERIOD_NS - $realtime);
        commit(3'b001, COUNTER_LOAD, 0);
        taken = commit_taken_time - pps_time;
        note($sformatf("last word of the commit taken %0.1f ns after the pps", taken));
        if (taken < 110.0 || taken > 250.0) fail($sformatf("bench set-up: commit taken %0.1f ns after the pps", taken));
        check_status(0, 1, 1, -1);
        wait_profiles(1);
    endtask

    task automatic run_arm_zero();
        longint count;
        power_up();
        phase_name = "configure";
        write_configuration(random_model(), 16'b0000, det_shift_for(9, 4'b0000), ZERO_LENGTH);

        // the arm's model waits for spectrum 0, and any further model is refused until it loads
        phase_name = "armed for spectrum 0";
        commit(3'b100, 0);
        check_status(1, 0, 1, 0);
        phase_name = "models against the arm's";
        write_configuration(random_model(), registers[12'h010], registers[12'h011], ZERO_LENGTH);
        commit(3'b001, 0, 2);
        write_configuration(random_model(), registers[12'h010], registers[12'h011], ZERO_LENGTH);
        commit(3'b001, 5, 2);
        check_status(1, 0, 1, 0);

        phase_name = "pps";
        #1500;
        while (cycle - epoch.start_cycle < 800) @(posedge sclk);
        pps_request = 1'b1;
        running_known = 1'b0;
        wait_pps();

        // a model committed after the pps loads at its count, inside the first sub-integration
        #5000;
        phase_name = $sformatf("model %0d spectra ahead", MODEL_AHEAD);
        write_configuration(random_model(), registers[12'h010], registers[12'h011], ZERO_LENGTH);
        count = counter_now() + MODEL_AHEAD;
        commit(3'b001, count, 0);
        watch_load = count;
        check_status(0, 1, 1, 1);
        while (counter_now() < count + 4) @(posedge sclk);
        check_status(0, 1, 0, 1);
        wait_profiles(1);
        if (!watch_load_covered) fail($sformatf("bench set-up: the load at spectrum %0d fell outside the profile", count));

        counter_from_pps(130.0);
        counter_from_pps(240.0);
    endtask

    // status requests at a trailer
    // fifteen requests taken while a profile leaves wait at its trailer and must all be answered ahead of the
    // next profile, which a sub-integration of one spectrum has ready to dump at once
    task automatic run_trailer_status();
        int answers;
        power_up();
        out_ready_alternate = 1'b1;
        phase_name = "configure";
        write_configuration(random_model(), 16'b0101, det_shift_for(9, 4'b0101), 1);
        arm(0);
        phase_name = "fifteen requests at a trailer";
        wait_packet_words(1000);
        answers = status_answers;
        request_status_burst(15);
        wait_for_status(answers + 15);

        // a request taken once the next dump has begun waits for that profile's trailer
        phase_name = "requests in the next dump";
        out_ready_alternate = 1'b0;
        wait_packet_words(1000);
        answers = status_answers;
        request_status_burst(2);
        wait_for_status(answers + 2);
    endtask

    // scan test in the tester's order, then functional traffic
    localparam real TEST_PERIOD_NS = 50.0;
    localparam real SCAN_EN_DELAY_NS = 5.0;
    localparam int SHIFT_EDGES = 8;

    // one test clock period: a rising edge of each clock named, and scan_en set a little after it
    task automatic test_clock_cycle(input bit on_sclk, input bit on_hclk, input logic scan_after);
        if (on_sclk) sclk = 1'b1;
        if (on_hclk) hclk = 1'b1;
        #(SCAN_EN_DELAY_NS);
        scan_en = scan_after;
        scan_in = 8'($urandom());
        #(TEST_PERIOD_NS / 2.0 - SCAN_EN_DELAY_NS);
        sclk = 1'b0;
        hclk = 1'b0;
        #(TEST_PERIOD_NS / 2.0);
    endtask

    task automatic run_scan_test();
        power_up();
        phase_name = "configure";
        write_configuration(random_model(), 16'b0101, det_shift_for(9, 4'b0101), 64);
        arm(0);
        while (counter_now() < 8) @(posedge sclk);

        // the tester takes both clocks while samples are still in the pipeline; the bus stays idle and the
        // monitors rest until the block leaves test mode
        phase_name = "scan test";
        monitor_armed = 1'b0;
        gap_remaining = 1 << 30;
        @(negedge hclk);
        if (sclk) @(negedge sclk);
        test_clocks = 1'b1;
        #(TEST_PERIOD_NS);
        test_mode = 1'b1;
        #(TEST_PERIOD_NS);
        scan_en = 1'b1;
        #(TEST_PERIOD_NS);
        for (int load = 0; load < 3; load++) begin
            for (int k = 0; k < SHIFT_EDGES; k++) test_clock_cycle(1'b1, 1'b1, k < SHIFT_EDGES - 1);
            if (load < 2) test_clock_cycle(load == 0, load == 1, 1'b1);
        end

        // both resets asserted in test mode, test_mode lowered, and the resets released with the clocks running
        srst_n = 1'b0;
        hrst_n = 1'b0;
        armed_expected = 1'b0;
        running_expected = 1'b0;
        running_known = 1'b1;
        first_profile_expected = 1'b0;
        #(TEST_PERIOD_NS);
        test_mode = 1'b0;
        #(TEST_PERIOD_NS);
        gap_remaining = 0;
        test_clocks = 1'b0;
        power_up();
        phase_name = "configure after the scan test";
        write_configuration(random_model(), 16'b0101, det_shift_for(9, 4'b0101), 16);
        arm(0);
        phase_name = "after the scan test";
        wait_profiles(1);
    endtask

    // watchdog

    real watchdog_us = 2000.0;
    realtime test_start_time = 0.0;

    initial begin
        #1;
        #(watchdog_us * 1000.0);
        while ($realtime < test_start_time + watchdog_us * 1000.0) begin
            #(test_start_time + watchdog_us * 1000.0 - $realtime);
        end
        fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
        finish_run();
    end

    // +then= names a further test, which runs after the first in the same simulation, from a reset of both
    // domains
    initial begin
        int seed;
        string tests[$];
        string then_name;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        power_down_inputs();
        tests.push_back(test_name);
        if ($value$plusargs("then=%s", then_name)) tests.push_back(then_name);
        foreach (tests[k]) begin
            if (k > 0) restart_bench();
            test_start_time = $realtime;
            run_test(tests[k]);
            phase_name = "end";
            if (status_requests.size() > 0) fail($sformatf("%0d status requests never answered", status_requests.size()));
            note($sformatf("%0d profile packets, %0d packets, %0d truncated, %0d cut, %0d sclk cycles", profiles_done,
                           packets_done, truncated_packets, cut_packets, cycle));
        end
        finish_run();
    end

    // Each test runs in a fork of its own. The sign-off's C++ build of the bench inlines every task into the
    // process that calls it, so without the forks all the tests, and all that they call, form one function, whose
    // compile takes many minutes. A fork with one branch and join starts the test at once and returns when it ends.
    task automatic run_test(input string name);
        case (name)
            "workload": fork run_workload(); join
            "golden": fork run_golden(); join
            "gaps": fork run_gaps(); join
            "alternation": fork run_alternation(); join
            "commit": fork run_commit(); join
            "arm_count": fork run_arm_count(); join
            "srst": fork run_srst(); join
            "hrst": fork run_hrst(); join
            "backpressure": fork run_backpressure(); join
            "status": fork run_status(); join
            "phase_edge": fork run_phase_edge(); join
            "early_arm": fork run_early_arm(); join
            "zero_saturation": fork run_zero_saturation(); join
            "fold_bounds": fork run_fold_bounds(); join
            "clamp": fork run_clamp(); join
            "lost_request": fork run_lost_request(); join
            "reset_requests": fork run_reset_requests(); join
            "clear_start": fork run_clear_start(); join
            "arm_zero": fork run_arm_zero(); join
            "trailer_status": fork run_trailer_status(); join
            "scan_test": fork run_scan_test(); join
            default: fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // bench settings of a new simulation, for a further test in the same run. The next test's resets then
    // fall between clock edges, as those of pulse_hrst do.
    task automatic restart_bench();
        @(posedge hclk);
        #(HCLK_PERIOD_NS * 0.37);
        gap_percent = 0;
        gap_burst_max = 1;
        gap_remaining = 0;
        constant_data = 1'b0;
        constant_x = '0;
        constant_y = '0;
        constant_tone = 1'b0;
        noise = 0;
        pps_request = 1'b0;
        switch_pairs = -1;
        lose_y_request = 0;
        lose_x_request = 0;
        in_gap_percent = 0;
        out_ready_percent = 100;
        out_ready_alternate = 1'b0;
        out_stall = 1'b0;
        out_stall_max = 0;
        out_stall_left = 0;
        hold_words.delete();
        watch_load = -1;
        watch_load_covered = 1'b0;
        armed_expected = 1'b0;
        running_expected = 1'b0;
        running_known = 1'b1;
        first_profile_expected = 1'b0;
        scale_pending_valid = 1'b0;
        rejects_since_status = 0;
        bad_since_status = 0;
    endtask

    task automatic power_down_inputs();
        srst_n = 1'b0;
        hrst_n = 1'b0;
        host_in_valid = 1'b0;
        host_in_data = '0;
        host_in_last = 1'b0;
        host_out_ready = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        smp_valid = 1'b0;
        smp_pol = 1'b0;
        smp_pps = 1'b0;
        smp_data = '0;
    endtask

endmodule
