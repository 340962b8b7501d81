`timescale 1ns / 1ps

module xcheck_tb;

    localparam realtime SCLK_PERIOD = 12.8ns;
    localparam realtime HCLK_PERIOD = 20ns;
    localparam realtime DRIVE_DELAY = 1ns;
    localparam int IDLE_CYCLES = 300;
    localparam int WAIT_CYCLES = 200;
    localparam int STATUS_WORDS = 4;
    localparam int EARLY_CYCLES = 40;

    logic        sclk = 1'b0;
    logic        hclk = 1'b0;
    logic        srst_n = 1'b1;
    logic        hrst_n = 1'b1;
    logic        host_in_valid = 1'b0;
    logic [15:0] host_in_data = '0;
    logic        host_in_last = 1'b0;
    logic        host_out_ready = 1'b1;
    logic        test_mode = 1'b1;
    wire         host_in_ready;
    wire         host_out_valid;
    wire  [31:0] host_out_data;
    wire         host_out_last;
    wire  [7:0]  scan_out;

    string       reset_order;
    bit          checking;
    int          samples;
    int          unknown [5];
    string       names [5] = '{"host_in_ready", "host_out_valid", "host_out_last", "scan_out", "host_out_data while valid"};
    logic [31:0] signature = 32'h811C_9DC5;
    int          taken;
    int          sent;
    int          words_out;
    int          last_word;
    int          failed;

    pfs dut (
        .sclk          (sclk),
        .srst_n        (srst_n),
        .smp_valid     (1'b0),
        .smp_data      (16'd0),
        .smp_pol       (1'b0),
        .smp_pps       (1'b0),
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
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // clocks out of phase, as they are asynchronous
    always #(SCLK_PERIOD / 2) sclk = ~sclk;

    initial begin
        #3ns;
        forever #(HCLK_PERIOD / 2) hclk = ~hclk;
    end

    // outputs change on the rising hclk edge and are sampled at the falling one
    // the signature folds in every sample, so that runs from other start states can be
    // compared with this one
    always @(negedge hclk) begin
        if (checking) begin
            logic [4:0] state;
            state[0] = $isunknown(host_in_ready);
            state[1] = $isunknown(host_out_valid);
            state[2] = $isunknown(host_out_last);
            state[3] = $isunknown(scan_out);
            state[4] = (host_out_valid !== 1'b0) && $isunknown(host_out_data);
            samples++;
            signature = (signature ^ {21'd0, host_in_ready, host_out_valid, host_out_last, scan_out}) * 32'h0100_0193;
            if (host_out_valid === 1'b1) begin
                signature = (signature ^ host_out_data) * 32'h0100_0193;
            end
            foreach (unknown[i]) begin
                if (state[i] && unknown[i] == 0) begin
                    $display("xcheck: %s unknown at %0t", names[i], $realtime);
                end
                unknown[i] += state[i];
            end
        end
    end

    // words are counted from the first reset on, since a start state may hold one ready to leave
    always @(posedge hclk) begin
        if (checking && host_out_valid === 1'b1 && host_out_ready) begin
            words_out++;
            if (host_out_last === 1'b1) begin
                last_word = words_out;
            end
        end
    end

    task automatic send(input logic [15:0] words [$]);
        foreach (words[i]) begin
            int wait_cycles = 0;
            #(DRIVE_DELAY);
            host_in_valid = 1'b1;
            host_in_data = words[i];
            host_in_last = (i == words.size() - 1);
            sent++;
            do begin
                @(posedge hclk);
                wait_cycles++;
            end while (host_in_ready !== 1'b1 && wait_cycles < WAIT_CYCLES);
            taken += (host_in_ready === 1'b1);
        end
        #(DRIVE_DELAY);
        host_in_valid = 1'b0;
        host_in_last = 1'b0;
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("reset_order=%s", reset_order)
            || !(reset_order inside {"host_first", "sample_first", "clocks_first"})) begin
            $fatal(1, "xcheck: +reset_order=host_first, sample_first or clocks_first is needed");
        end

        // clocks_first runs both clocks from the start state before either reset falls, and the
        // design's assertions must stay quiet until the resets have acted
        if (reset_order == "clocks_first") begin
            test_mode = 1'b0;
            repeat (EARLY_CYCLES) @(posedge sclk);
        end

        // both resets fall before the first clock edge, and the outputs are checked once each
        // domain has seen two edges under them
        // test_mode passes the falling resets straight to the registers, so that each one sees
        // an edge on its reset whatever its synchronizer held at the start
        #1ns;
        srst_n = 1'b0;
        hrst_n = 1'b0;
        #1ns;
        test_mode = 1'b0;
        repeat (2) @(posedge sclk);
        repeat (2) @(posedge hclk);
        checking = 1'b1;

        // the sample domain's clear reaches the host side only when the host reset ends first,
        // so each order leaves other registers to their own resets
        if (reset_order != "sample_first") begin
            repeat (10) @(posedge hclk);
            #7ns hrst_n = 1'b1;
            repeat (12) @(posedge sclk);
            #5ns srst_n = 1'b1;
        end else begin
            repeat (16) @(posedge sclk);
            #5ns srst_n = 1'b1;
            repeat (8) @(posedge hclk);
            #7ns hrst_n = 1'b1;
        end

        repeat (IDLE_CYCLES) @(posedge hclk);

        // FFT_SHIFT and DET_SHIFT written, then a status request
        send('{16'h1010, 16'h000F, 16'h0004});
        repeat (20) @(posedge hclk);
        send('{16'h3000});
        for (int i = 0; i < WAIT_CYCLES && words_out < STATUS_WORDS; i++) begin
            @(posedge hclk);
        end
        repeat (50) @(posedge hclk);
        @(negedge hclk);

        failed = 0;
        foreach (unknown[i]) begin
            $display("xcheck: %s unknown in %0d of %0d samples", names[i], unknown[i], samples);
            failed += (unknown[i] != 0);
        end
        $display("xcheck: %0d of %0d inbound words taken", taken, sent);
        failed += (taken != sent);
        $display("xcheck: %0d outbound words, the last marked at word %0d, for a status packet of %0d",
                 words_out, last_word, STATUS_WORDS);
        failed += (words_out != STATUS_WORDS || last_word != STATUS_WORDS);
        $display("xcheck: output signature %h after %s", signature, reset_order);
        $display("xcheck: %0d passed, %0d failed", $size(unknown) + 2 - failed, failed);
        if (failed) begin
            $error("xcheck: %0d checks failed", failed);
        end
        $finish;
    end

    initial begin
        #1ms;
        $fatal(1, "xcheck: no end after 1 ms");
    end

endmodule
