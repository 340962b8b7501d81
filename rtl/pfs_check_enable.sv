module pfs_check_enable (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    output logic checks_off
);

    // a simulation may start from random register values, so the checks wait until the reset has been
    // applied and then released for four cycles, which covers the deepest $past of the checks. A scan
    // shift opens every gate and leaves the registers in arbitrary states, so the checks are off while
    // scan_en is high and then wait again for the reset with which the tester leaves test mode
    bit       reset_seen = 1'b0;
    bit [3:0] released = '0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        else if (scan_en)
            reset_seen <= 1'b0;
        released <= scan_en ? 4'd0 : {released[2:0], rst_n & reset_seen};
    end

    assign checks_off = !rst_n || scan_en || !released[3];

endmodule
