`timescale 1ns / 1ps

module scan_capture_tb;

    import scan_capture_pkg::*;

    localparam int CHAINS = 8;
    localparam realtime PERIOD = 50ns;

    logic                  sclk = 1'b0;
    logic                  hclk = 1'b0;
    logic                  scan_en = 1'b1;
    logic                  test_mode = 1'b1;
    logic                  srst_n = 1'b1;
    logic                  hrst_n = 1'b1;
    logic [CHAINS-1:0]     scan_in = '0;
    wire  [CHAINS-1:0]     scan_out;
    logic [INPUT_BITS-1:0] inputs = '0;
    logic                  counting = 1'b0;

    logic [CHAINS-1:0]     load_words [CASES * LONGEST];
    logic [CHAINS-1:0]     expect_words [CASES * LONGEST];
    logic [CHAINS-1:0]     care_words [CASES * LONGEST];
    logic [1:0]            edge_words [CASES * PINS];
    logic [INPUT_BITS-1:0] input_words [CASES];
    logic                  clock_words [CASES];
    logic                  reset_words [RESETS];
    logic [1:0]            exit_words [RESETS];

    string       unload [CHAINS];
    string       counts;
    string       held;
    int          wrong;
    int          failed;

    pfs dut (
        .sclk          (sclk),
        .srst_n        (srst_n),
        .smp_valid     (inputs[0]),
        .smp_data      (inputs[16:1]),
        .smp_pol       (inputs[17]),
        .smp_pps       (inputs[18]),
        .hclk          (hclk),
        .hrst_n        (hrst_n),
        .host_in_valid (inputs[19]),
        .host_in_ready (),
        .host_in_data  (inputs[35:20]),
        .host_in_last  (inputs[36]),
        .host_out_valid(),
        .host_out_ready(inputs[37]),
        .host_out_data (),
        .host_out_last (),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    scan_capture_probe probe (.counting(counting));

    // one clock cycle, either clock or both
    task automatic pulse(bit sample_clock, bit host_clock);
        #(PERIOD / 2);
        sclk = sample_clock;
        hclk = host_clock;
        #(PERIOD / 2);
        sclk = 1'b0;
        hclk = 1'b0;
    endtask

    initial begin
        $readmemb("load.mem", load_words);
        $readmemb("expect.mem", expect_words);
        $readmemb("care.mem", care_words);
        $readmemb("edges.mem", edge_words);
        $readmemb("inputs.mem", input_words);
        $readmemb("clocks.mem", clock_words);
        $readmemb("resets.mem", reset_words);
        $readmemb("exit.mem", exit_words);

        failed = 0;
        for (int number = 0; number < CASES; number++) begin
            wrong = 0;
            inputs = input_words[number];

            // load
            for (int step = 0; step < LONGEST; step++) begin
                scan_in = load_words[number * LONGEST + step];
                pulse(1'b1, 1'b1);
            end

            // capture on one clock, the other held low
            #(PERIOD / 4);
            for (int pin = 0; pin < PINS; pin++) probe.edges[pin] = 0;
            counting = 1'b1;
            scan_en = 1'b0;
            pulse(!clock_words[number], clock_words[number]);
            #(PERIOD / 4);
            scan_en = 1'b1;
            counting = 1'b0;

            counts = "";
            for (int pin = 0; pin < PINS; pin++) begin
                counts = {counts, $sformatf("%0d", probe.edges[pin] > 9 ? 9 : probe.edges[pin])};
                if (edge_words[number * PINS + pin][1] && probe.edges[pin] != edge_words[number * PINS + pin][0]) begin
                    wrong++;
                end
            end
            $display("scan capture: case %0d edges %s", number, counts);

            // unload, each bit taken before the edge that shifts it on
            foreach (unload[chain]) unload[chain] = "";
            for (int step = 0; step < LONGEST; step++) begin
                #(PERIOD / 2 - 1ns);
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (step < LENGTH[chain]) begin
                        unload[chain] = {unload[chain], $sformatf("%b", scan_out[chain])};
                        if (care_words[number * LONGEST + step][chain]
                            && scan_out[chain] !== expect_words[number * LONGEST + step][chain]) begin
                            wrong++;
                        end
                    end
                end
                #1ns;
                if (step < LONGEST - 1) begin
                    sclk = 1'b1;
                    hclk = 1'b1;
                    #(PERIOD / 2);
                    sclk = 1'b0;
                    hclk = 1'b0;
                end
            end
            foreach (unload[chain]) $display("scan capture: case %0d chain %0d unload %s", number, chain, unload[chain]);
            $display("scan capture: case %0d, %0d values differ from the synthesized netlist's", number, wrong);
            failed += (wrong != 0);
        end

        // exit: both resets asserted, test_mode lowered and the clocks run in reset, then released
        inputs = '0;
        scan_en = 1'b0;
        #(PERIOD / 4);
        srst_n = 1'b0;
        hrst_n = 1'b0;
        #(PERIOD / 4);
        test_mode = 1'b0;
        repeat (3) pulse(1'b1, 1'b1);
        wrong = 0;
        held = "";
        for (int flop = 0; flop < RESETS; flop++) begin
            held = {held, $sformatf("%b", probe.reset_state[flop])};
            wrong += (probe.reset_state[flop] !== reset_words[flop]);
        end
        $display("scan capture: exit in reset %s", held);
        $display("scan capture: exit in reset, %0d flops off their reset value", wrong);
        failed += (wrong != 0);

        #(PERIOD / 4);
        srst_n = 1'b1;
        hrst_n = 1'b1;
        repeat (3) pulse(1'b1, 1'b1);
        #(PERIOD / 4);
        wrong = 0;
        held = "";
        for (int flop = 0; flop < RESETS; flop++) begin
            held = {held, $sformatf("%b", probe.reset_state[flop])};
            wrong += (exit_words[flop][1] && probe.reset_state[flop] !== exit_words[flop][0]);
        end
        $display("scan capture: exit released %s", held);
        $display("scan capture: exit released, %0d flops differ from the synthesized netlist's", wrong);
        failed += (wrong != 0);

        $display("captures: %0d passed, %0d failed", CASES + 2 - failed, failed);
        if (failed) begin
            $error("scan capture: %0d of %0d checks differ", failed, CASES + 2);
        end
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "scan capture: no end after 20 ms");
    end

endmodule
