`timescale 1ns / 1ps

module sync_random_tb;

    pfs_tb bench ();

    // status count at the sample side's compare
    // a sample taken by the first stage after hrst_n has cleared the count reaches status_seen two
    // sclk edges later, and a request is passed wherever status_seen differs from status_taken while
    // the crossing is enabled, which hclear_s ends
    bit   clear_pending = 1'b0;
    bit   cleared_sync = 1'b0;
    bit   cleared_out = 1'b0;
    bit   cleared_seen = 1'b0;
    logic mixed_seen = 1'b0;
    int   mixed_cleared = 0;
    int   mixed_at_compare = 0;
    int   mixed_passed = 0;
    int   cleared_passed = 0;

    always @(negedge bench.dut.hrst_local_n) clear_pending = 1'b1;

    always @(posedge bench.sclk) begin
        if (bench.dut.u_config_cdc.enabled) begin
            if (mixed_seen) mixed_at_compare++;
            if (bench.dut.u_config_cdc.status_seen != bench.dut.u_config_cdc.status_taken) begin
                if (mixed_seen) begin
                    mixed_passed++;
                    $display("%0.1f ns sync: mixed status count %b passed as a request ahead of hclear_s",
                             $realtime, bench.dut.u_config_cdc.status_seen);
                end
                if (cleared_seen) begin
                    cleared_passed++;
                    $display("%0.1f ns sync: cleared status count %b passed as a request ahead of hclear_s",
                             $realtime, bench.dut.u_config_cdc.status_seen);
                end
            end
        end
        if (bench.dut.u_config_cdc.u_status_sync.stage1_mixed && cleared_sync) mixed_cleared++;
        mixed_seen <= bench.dut.u_config_cdc.u_status_sync.out_mixed;
        cleared_seen <= cleared_out;
        cleared_out <= cleared_sync;
        cleared_sync <= clear_pending;
        if (bench.dut.hclear_s || !bench.dut.srst_local_n) clear_pending = 1'b0;
    end

    // counts and the closing count from the bench's own verdict
    final begin
        $display("sync: status count mixed after hrst_n %0d, mixed at the compare %0d, passed %0d; cleared count passed ahead of hclear_s %0d",
                 mixed_cleared, mixed_at_compare, mixed_passed, cleared_passed);
        $display("sync_random: %0d passed, %0d failed", bench.error_count == 0, bench.error_count != 0);
    end

endmodule
