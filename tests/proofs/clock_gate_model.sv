module sky130_fd_sc_hd__sdlclkp_2 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic latched = 1'b0;

    always_latch begin
        if (!CLK) latched = GATE | SCE;
    end

    assign GCLK = CLK & latched;

endmodule
