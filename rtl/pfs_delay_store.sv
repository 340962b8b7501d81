module pfs_delay_store #(
    parameter int WIDTH = 16,
    parameter int DEPTH = 32,
    parameter int LINES = 1
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    input  logic                        test_mode,
    input  logic                        valid,
    input  logic                        valid_clk,
    input  logic [WIDTH-1:0]            in_data,
    output logic [LINES-1:0][WIDTH-1:0] taps
);

    localparam int WORDS = DEPTH - 1;

    logic [LINES-1:0][WIDTH-1:0] line_in;

    // line chain
    assign line_in[0] = in_data;

    for (genvar t = 1; t < LINES; t++) begin : g_chain
        assign line_in[t] = taps[t-1];
    end

    if (WORDS == 1) begin : g_shift
        logic [LINES-1:0][WIDTH-1:0] word;

        always_ff @(posedge valid_clk) begin
            word <= line_in;
            taps <= word;
        end
    end else begin : g_addressed
        localparam int ADDRESS_BITS = $clog2(WORDS);

        logic [ADDRESS_BITS-1:0]                 address;
        logic [WORDS-1:0]                        word_clk;
        logic [WORDS-1:0][LINES-1:0][WIDTH-1:0]  stored;

        always_ff @(posedge valid_clk or negedge rst_n) begin
            if (!rst_n) begin
                address <= '0;
            end else if (address == ADDRESS_BITS'(WORDS - 1)) begin
                address <= '0;
            end else begin
                address <= address + 1'b1;
            end
        end

        // one gate for each address, shared by the lines, so that a sample clocks one word of each line
        for (genvar w = 0; w < WORDS; w++) begin : g_word
            pfs_clock_gate u_word_gate (
                .clk      (clk),
                .enable   (valid && address == ADDRESS_BITS'(w)),
                .scan_en  (scan_en),
                .gated_clk(word_clk[w])
            );

            logic [LINES-1:0][WIDTH-1:0] word;

            always_ff @(posedge word_clk[w]) begin
                word <= line_in;
            end

            assign stored[w] = word;
        end

        // the tap takes the word at the address before the same edge writes it
        always_ff @(posedge valid_clk) begin
            taps <= stored[address];
        end
    end

`ifndef SYNTHESIS
    // checks
    // each tap is compared with a shift register of the whole store, once it has taken as many samples
    // since reset as it delays
    localparam int SPAN = LINES * DEPTH;
    localparam int FILL_BITS = $clog2(SPAN + 1);

    logic                       checks_off;
    logic [FILL_BITS-1:0]       filled;
    logic [SPAN-1:0][WIDTH-1:0] shadow;

    pfs_check_enable u_check_enable (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .checks_off(checks_off)
    );

    if (WORDS > 1) begin : g_address_check
        address_in_range: assert property (@(posedge clk) disable iff (checks_off)
            int'(g_addressed.address) < WORDS);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= '0;
        end else if (valid && filled != FILL_BITS'(SPAN)) begin
            filled <= filled + 1'b1;
        end
    end

    always @(posedge clk) begin
        if (valid) begin
            shadow <= {shadow[SPAN-2:0], in_data};
        end
    end

    for (genvar t = 0; t < LINES; t++) begin : g_check
        tap_delayed: assert property (@(posedge clk) disable iff (checks_off)
            !(valid && filled >= FILL_BITS'((t + 1) * DEPTH)) || taps[t] == shadow[(t + 1) * DEPTH - 1]);
    end
`endif

endmodule
