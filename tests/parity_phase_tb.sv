`timescale 1ns / 1ps

module parity_phase_tb;

    pfs_tb bench ();

    // signature of the outputs at every falling edge of either clock
    longint unsigned signature = 0;

    always @(negedge bench.sclk or negedge bench.hclk) begin
        signature = (signature * 64'd1099511628211) ^ 64'({bench.dut.host_in_ready, bench.dut.host_out_valid,
                                                             bench.dut.host_out_last, bench.dut.host_out_data});
    end

    final $display("output signature %016x", signature);

endmodule
