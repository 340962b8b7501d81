module pfs_check_enable (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic test_mode,
    output logic checks_off
);

    // a simulation may start from random register values, so the checks wait until the reset has been
    // applied and then released for four cycles, which covers the deepest $past of the checks. A scan
    // shift opens every gate and leaves the registers in arbitrary states, so the checks are off in test
    // mode and wait again for the reset with which the tester leaves it
    logic     test;
    bit       reset_seen = 1'b0;
    bit [3:0] released = '0;

    assign test = scan_en | test_mode;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        else if (test)
            reset_seen <= 1'b0;
        released <= test ? 4'd0 : {released[2:0], rst_n & reset_seen};
    end

    assign checks_off = !rst_n || test || !released[3];

endmodule
