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

        function longint spectrum_count();
            if (zero_known) return longint'(blocks()) - zero_block;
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

    initial begin
        sclk = 1'b0;
        forever #(sclk_period_ns / 2.0) sclk = ~sclk;
    end

    // hclk is unrelated in phase to sclk
    initial begin
        hclk = 1'b0;
        #3.3;
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end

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
        if (error_count == 0) begin
            $display("run %s done", test_name);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, error_count);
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
    int          noise = 0;
    bit          pps_request = 1'b0;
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
        if (noise > 0) begin
            i = i + 8'($urandom_range(2 * noise) - noise);
            q = q + 8'($urandom_range(2 * noise) - noise);
        end
        return {i, q};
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
                note($sformatf("pps at cycle %0d, spectrum 0 is block %0d", cycle, epoch.zero_block));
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
                if (host_in_ready === 1'b1 && hrst_n === 1'b1) break;

                // a host domain reset cuts the packet, and the rest is not sent
                if (hrst_n !== 1'b1) begin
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

    task automatic commit(input logic [2:0] flags, input longint count, input int reason_for_test = -1);
        logic [15:0] words[$];
        int waited;
        int reason;
        longint counter;
        words = '{16'h2000 | 16'(flags), 16'(count), 16'(count >> 16), 16'(count >> 32)};
        send_packet(words);
        waited = 0;
        do begin
            @(posedge hclk);
            waited++;
            if (waited == 5000) fail($sformatf("commit %0h not acknowledged in 5000 hclk cycles", flags));
        end while (host_in_ready !== 1'b1 && waited < 5000);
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
    int  expect_armed = -1;
    int  expect_running = -1;
    int  expect_waiting = -1;
    int  expect_valid = -1;
    int  last_rejected = -1;
    int  last_bad = -1;
    int  bad_since_status = 0;

    function automatic longint counter_now();
        return epoch.spectrum_count();
    endfunction

    task automatic request_status();
        logic [15:0] words[$];
        words = '{16'h3000};
        send_packet(words);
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
        if (hrst_n !== 1'b1) begin
            words_out = 0;
        end else if (host_out_valid === 1'b1 && host_out_ready === 1'b1) begin
            if (words_out == 0) profile_out = host_out_data[31:28] == 4'h1;
            words_out = host_out_last ? 0 : words_out + 1;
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
        if (hrst_n !== 1'b1) begin
            if (monitor_armed && host_out_valid !== 1'b0) fail("host_out_valid high during hrst_n");
            if (monitor_armed && host_in_ready !== 1'b0) fail("host_in_ready high during hrst_n");
            if (packet_words.size() > 0) begin
                cut_packets++;
                check_packet(1'b1);
                packet_words.delete();
            end
            if (monitor_armed) hrst_since_profile = 1'b1;
            status_requests.delete();
            srst_hit_packet = 1'b0;
        end else if (monitor_armed) begin
            if (previous_hrst_n && previous_valid && !previous_ready) begin
                if (host_out_valid !== 1'b1 || host_out_data !== previous_data || host_out_last !== previous_last) begin
                    fail($sformatf("outbound word %08h changed or withdrawn before it was taken", previous_data));
                end
            end
            if (host_out_valid && host_out_ready) begin
                if (packet_words.size() == 0) packet_start_time = $realtime;

                // profiles come only after an arm. Words of a packet cut by srst_n may still leave just after it.
                if (packet_words.size() == 0 && host_out_data[31:28] == 4'h1 && !epoch.arm_taken
                    && $realtime > srst_assert_time + 1000.0) begin
                    fail("profile packet from a block that was not armed since its sample domain reset");
                end
                packet_words.push_back(host_out_data);
                if (host_out_last) begin
                    check_packet(1'b0);
                    packet_words.delete();
                    srst_hit_packet = 1'b0;
                end else if (packet_words.size() > PROFILE_WORDS) begin
                    fail($sformatf("outbound packet of %0d words without host_out_last", packet_words.size()));
                    packet_words.delete();
                end
            end
        end
        previous_valid = host_out_valid;
        previous_ready = host_out_ready;
        previous_data = host_out_data;
        previous_last = host_out_last;
        previous_hrst_n = hrst_n;
    end

    // a new epoch starts with every sample domain reset
    always @(negedge srst_n) begin
        previous_epoch = epoch;
        epoch = new();
        pps_zero_expected = 1'b0;
        srst_assert_time = $realtime;
        srst_cut_words = packet_words.size();
        if (packet_words.size() > 0) srst_hit_packet = 1'b1;
    end

    // inbound monitor

    logic [15:0] inbound_words[$];
    bit          commit_ready_check = 1'b0;
    int          srst_low_edges = 0;

    always @(posedge hclk) begin
        srst_low_edges = (srst_n === 1'b0) ? srst_low_edges + 1 : 0;
        if (monitor_armed && srst_low_edges > 3 && host_in_ready !== 1'b0) fail("host_in_ready high during srst_n");
        if (hrst_n !== 1'b1) begin
            inbound_words.delete();
            commit_ready_check = 1'b0;
        end else begin
            if (commit_ready_check && host_in_ready !== 1'b0) begin
                fail("host_in_ready high in the cycle after a commit's last word");
            end
            commit_ready_check = 1'b0;
            if (host_in_valid && host_in_ready) begin
                inbound_words.push_back(host_in_data);
                if (host_in_last) begin
                    if (inbound_words[0][15:12] == 4'h2 && inbound_words.size() == 4) commit_ready_check = 1'b1;
                    if (inbound_words[0][15:12] == 4'h3 && inbound_words.size() == 1) begin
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

    function automatic void check_packet(bit cut);
        int size;
        size = packet_words.size();
        packets_done++;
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
        status_request_t request;
        if (cut) return;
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
        note($sformatf("status: counter %0d armed %0d running %0d waiting %0d valid %0d reason %0d rejected %0d bad %0d",
                       counter, armed, running, waiting, valid, reason, rejected, bad));
        if (counter < request.counter_low - 4 || counter > counter_now() + 2) begin
            fail($sformatf("status spectrum counter %0d outside %0d to %0d", counter, request.counter_low - 4,
                           counter_now() + 2));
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
        last_rejected = rejected;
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
            if (number != previous_number + 1 && number != previous_number + 2) begin
                fail($sformatf("profile number %0d after a host domain reset, last seen %0d", number, previous_number));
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
                                         output longint stokes[CHANNELS][4]);
        channel_vector_t xr;
        channel_vector_t xi;
        channel_vector_t yr;
        channel_vector_t yi;
        stokes_vector_t values;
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
        end
    endfunction

    function automatic void compute_profile(Epoch source, longint first, int length, int fft_shift, int det_shift);
        longint stokes[CHANNELS][4];
        logic [15:0][31:0] offsets;
        predictor_t state;
        for (int s = 0; s < 4; s++) for (int a = 0; a < 1024; a++) expected_words[s][a] = 0;
        for (longint n = first; n < first + length; n++) begin
            block_stokes(source, int'(source.zero_block + n), fft_shift, det_shift, stokes);
            state = predictor_at(source, n, offsets);
            for (int p = 0; p < CHANNELS; p++) begin
                int address;
                address = phase_bin(state.phase, offsets[p], CHANNELS) * CHANNELS + p;
                for (int s = 0; s < 4; s++) expected_words[s][address] = fold_add(expected_words[s][address], stokes[p][s]);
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
            block_stokes(epoch, m, golden_fft_shift, golden_det_shift, stokes);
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

    task automatic pulse_srst(input int hold_cycles, input bit first_y = 1'b0, input bit golden = 1'b0);
        @(posedge sclk);
        #(sclk_period_ns * 0.3);
        srst_n = 1'b0;
        armed_expected = 1'b0;
        running_expected = 1'b0;
        running_known = 1'b1;
        first_profile_expected = 1'b0;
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
            force_idle_cycles = 2;
            force_pol_request = 1'b1;
        end
        @(negedge sclk);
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

    task automatic run_srst();
        phase_model_t model;
        power_up(1'b0, 2);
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

        // during a dump
        phase_name = "srst dump";
        wait_packet_words(1200);
        pulse_srst(3);
        wait_packet_words_gone();
        if (truncated_packets == 0) fail("no truncated trailer closed the packet cut by srst_n");
        check_status(0, 0, 0, 0);
        phase_name = "re-arm";
        arm(0);
        phase_name = "after srst";
        wait_profiles(1);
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
        logic [15:0] data[$];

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

        phase_name = "hrst dump";
        wait_packet_words(1500);
        pulse_hrst(3);
        if (cut_packets == 0) fail("hrst_n did not cut the leaving packet");
        phase_name = "after hrst";
        wait_profiles(2);
        if (epoch.models.size() != 2 || epoch.spectrum_count() < watch_load) fail("phase model committed after hrst_n never loaded");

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
    endtask

    // watchdog

    real watchdog_us = 2000.0;

    initial begin
        #1;
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
        finish_run();
    end

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        power_down_inputs();
        case (test_name)
            "workload": run_workload();
            "golden": run_golden();
            "gaps": run_gaps();
            "alternation": run_alternation();
            "commit": run_commit();
            "arm_count": run_arm_count();
            "srst": run_srst();
            "hrst": run_hrst();
            "backpressure": run_backpressure();
            "status": run_status();
            "phase_edge": run_phase_edge();
            "zero_saturation": run_zero_saturation();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        phase_name = "end";
        if (status_requests.size() > 0) fail($sformatf("%0d status requests never answered", status_requests.size()));
        note($sformatf("%0d profile packets, %0d packets, %0d truncated, %0d cut, %0d sclk cycles", profiles_done,
                       packets_done, truncated_packets, cut_packets, cycle));
        finish_run();
    end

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
