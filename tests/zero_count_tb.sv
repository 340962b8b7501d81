`timescale 1ns / 1ps

module zero_count_tb;

    localparam logic [31:0] PRESET = 32'hffff_fffb;

    pfs_tb bench ();

    // preset between two sclk edges, so that the fold's next update starts from it
    // force and release leave the register holding the value until its own next write, without
    // a second writer beside the design's flop
    initial begin
        wait (bench.zero_preset_wanted);
        @(negedge bench.sclk);
        force bench.dut.u_fold.zero_count = PRESET;
        #1;
        release bench.dut.u_fold.zero_count;
        bench.take_zero_preset(PRESET);
    end

    // closing count from the bench's own verdict
    final begin
        $display("zero_count: %0d passed, %0d failed", bench.error_count == 0, bench.error_count != 0);
    end

endmodule
