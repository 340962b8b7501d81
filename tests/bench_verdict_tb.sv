`timescale 1ns / 1ps

module bench_verdict_tb;

    pfs_tb bench ();

    // closing count from the bench's own verdict
    final begin
        $display("bench: %0d passed, %0d failed", bench.error_count == 0, bench.error_count != 0);
    end

endmodule
