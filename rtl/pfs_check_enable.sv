module pfs_check_enable (
    input  logic clk,
    input  logic rst_n,
    output logic checks_off
);

    // a simulation may start from random register values, so the checks wait until the reset has been
    // applied and then released for four cycles, which covers the deepest $past of the checks
    bit       reset_seen = 1'b0;
    bit [3:0] released = '0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        released <= {released[2:0], rst_n & reset_seen};
    end

    assign checks_off = !rst_n || !released[3];

endmodule
