module pfs_fft #(
    parameter int CHANNELS = 16
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,
    input  logic                            test_mode,
    input  logic [$clog2(CHANNELS)-1:0]     fft_shift,

    input  logic                            f_valid,
    input  logic                            f_pol,
    input  logic [11:0]                     f_re,
    input  logic [11:0]                     f_im,
    input  logic                            f_first,
    input  logic [2:0]                      f_tag,

    output logic                            t_valid,
    output logic                            t_pol,
    output logic [15:0]                     t_re,
    output logic [15:0]                     t_im,
    output logic                            t_first,
    output logic [2:0]                      t_tag
);

    localparam int CHANNEL_BITS = $clog2(CHANNELS);
    localparam int STAGES = CHANNEL_BITS;
    localparam int TWIDDLE_STAGE = 1;

    logic               in_valid [STAGES];
    logic               in_pol [STAGES];
    logic               in_first [STAGES];
    logic [2:0]         in_tag [STAGES];
    logic signed [15:0] in_re [STAGES];
    logic signed [15:0] in_im [STAGES];

    logic               out_valid [STAGES];
    logic               out_pol [STAGES];
    logic               out_first [STAGES];
    logic [2:0]         out_tag [STAGES];
    logic signed [15:0] out_re [STAGES];
    logic signed [15:0] out_im [STAGES];

    logic signed [15:0] twiddle_re;
    logic signed [15:0] twiddle_im;

    assign in_valid[0] = f_valid;
    assign in_pol[0] = f_pol;
    assign in_first[0] = f_first;
    assign in_tag[0] = f_tag;
    assign in_re[0] = 16'(signed'(f_re));
    assign in_im[0] = 16'(signed'(f_im));

    function automatic logic signed [15:0] halve(input logic signed [16:0] value, input logic shift);
        return 16'(shift ? (value >>> 1) : value);
    endfunction

    function automatic logic signed [15:0] scale(input logic signed [16:0] value, input logic shift);
        logic signed [16:0] shifted;
        shifted = shift ? (value >>> 1) : value;
        if (shifted > 17'sd32767) begin
            return 16'sh7FFF;
        end else if (shifted < -17'sd32768) begin
            return 16'sh8000;
        end else begin
            return shifted[15:0];
        end
    endfunction

    // butterfly stages
    for (genvar i = 0; i < STAGES; i++) begin : g_stage
        localparam int DELAY = CHANNELS >> i;
        localparam int DELAY_BITS = $clog2(DELAY);
        localparam bit ROTATE = (i % 2) == 1;
        localparam int POSITION_BITS = ROTATE ? DELAY_BITS + 2 : DELAY_BITS + 1;
        localparam bit SATURATE = i > TWIDDLE_STAGE;

        logic                     line_clk;
        logic [POSITION_BITS-1:0] position;
        logic [DELAY-1:0]         line_first;
        logic [31:0]              line_in;
        logic [0:0][31:0]         line_out;
        logic                     running;
        logic [2:0]               tag_hold;

        logic                     fill;
        logic                     swap;
        logic signed [15:0]       early_re;
        logic signed [15:0]       early_im;
        logic signed [15:0]       late_re;
        logic signed [15:0]       late_im;
        logic signed [16:0]       sum_re;
        logic signed [16:0]       diff_re;
        logic signed [16:0]       plus_im;
        logic signed [16:0]       minus_im;
        logic signed [15:0]       sum_scaled_re;
        logic signed [15:0]       sum_scaled_im;
        logic signed [15:0]       diff_scaled_re;
        logic signed [15:0]       diff_scaled_im;
        logic                     leaving_first;

        pfs_clock_gate u_line_gate (
            .clk      (clk),
            .enable   (in_valid[i]),
            .scan_en  (scan_en),
            .gated_clk(line_clk)
        );

        // butterfly
        // the second operand in the last quarter of a radix-2^2 group is taken times -j by swapping its parts
        // and the add and subtract of its imaginary sum, so the product is exact and needs no negation.
        assign fill = ~position[DELAY_BITS];
        if (ROTATE) begin : g_rotate
            assign swap = position[DELAY_BITS+1] & position[DELAY_BITS];
        end else begin : g_plain
            assign swap = 1'b0;
        end

        assign early_re = line_out[0][31:16];
        assign early_im = line_out[0][15:0];
        assign late_re = swap ? in_im[i] : in_re[i];
        assign late_im = swap ? in_re[i] : in_im[i];

        assign sum_re = 17'(early_re) + 17'(late_re);
        assign diff_re = 17'(early_re) - 17'(late_re);
        assign plus_im = 17'(early_im) + 17'(late_im);
        assign minus_im = 17'(early_im) - 17'(late_im);

        // inputs are 12 bits wide, so the sums of stages 0 and 1 stay within 4 * 2,048 and need no saturation.
        if (SATURATE) begin : g_saturate
            assign sum_scaled_re = scale(sum_re, fft_shift[i]);
            assign sum_scaled_im = scale(swap ? minus_im : plus_im, fft_shift[i]);
            assign diff_scaled_re = scale(diff_re, fft_shift[i]);
            assign diff_scaled_im = scale(swap ? plus_im : minus_im, fft_shift[i]);
        end else begin : g_wrap_free
            assign sum_scaled_re = halve(sum_re, fft_shift[i]);
            assign sum_scaled_im = halve(swap ? minus_im : plus_im, fft_shift[i]);
            assign diff_scaled_re = halve(diff_re, fft_shift[i]);
            assign diff_scaled_im = halve(swap ? plus_im : minus_im, fft_shift[i]);
        end

        // delay line
        always_ff @(posedge line_clk or negedge rst_n) begin
            if (!rst_n) begin
                position <= '0;
                line_first <= '0;
            end else begin
                position <= position + 1'b1;
                line_first <= {line_first[DELAY-2:0], fill & in_first[i]};
            end
        end

        assign line_in = fill ? {in_re[i], in_im[i]} : {diff_scaled_re, diff_scaled_im};

        pfs_delay_store #(
            .WIDTH(32),
            .DEPTH(DELAY),
            .LINES(1)
        ) u_line (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .test_mode(test_mode),
            .valid    (in_valid[i]),
            .valid_clk(line_clk),
            .in_data  (line_in),
            .taps     (line_out)
        );

        // output
        // samples leave only from the first block on, so every later stage starts its count on block zero.
        assign leaving_first = in_valid[i] & line_first[DELAY-1];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                running <= 1'b0;
                out_valid[i] <= 1'b0;
            end else begin
                running <= running | leaving_first;
                out_valid[i] <= in_valid[i] & (running | leaving_first);
            end
        end

        always_ff @(posedge clk) begin
            if (in_valid[i] && in_first[i]) begin
                tag_hold <= in_tag[i];
            end
            out_pol[i] <= in_pol[i];
            out_first[i] <= leaving_first;
            out_tag[i] <= tag_hold;
            out_re[i] <= fill ? early_re : sum_scaled_re;
            out_im[i] <= fill ? early_im : sum_scaled_im;
        end

`ifndef SYNTHESIS
        // checks
        logic checks_off;

        pfs_check_enable u_check_enable (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .test_mode (test_mode),
            .checks_off(checks_off)
        );

        block_aligned: assert property (@(posedge clk) disable iff (checks_off)
            !(in_valid[i] && in_first[i]) || position == '0);
`endif

        // twiddle index
        // the sample leaving stage 1 was taken in DELAY samples earlier, and its element in the group is half
        // of that position.
        if (i == TWIDDLE_STAGE) begin : g_twiddle_index
            logic [POSITION_BITS-2:0] element;
            logic signed [15:0]       w_re;
            logic signed [15:0]       w_im;

            assign element = position[POSITION_BITS-1:1] - (POSITION_BITS-1)'(DELAY / 2);

            pfs_fft_twiddle #(
                .CHANNELS(CHANNELS)
            ) u_twiddle (
                .index(element),
                .w_re (w_re),
                .w_im (w_im)
            );

            always_ff @(posedge clk) begin
                twiddle_re <= w_re;
                twiddle_im <= w_im;
            end
        end

        if (i > 0 && i != TWIDDLE_STAGE + 1) begin : g_link
            assign in_valid[i] = out_valid[i-1];
            assign in_pol[i] = out_pol[i-1];
            assign in_first[i] = out_first[i-1];
            assign in_tag[i] = out_tag[i-1];
            assign in_re[i] = out_re[i-1];
            assign in_im[i] = out_im[i-1];
        end
    end

    // twiddle multiply
    // each 16 by 16 product is split on the byte boundary of the data operand, and the halves are added over
    // the next two cycles. The operands stay within 8,192 and the twiddles within 16,384 * sqrt(2) in the sum
    // of their parts, so the shifted result stays within 11,585 and is taken without saturation.
    logic                      product_valid;
    logic                      product_pol;
    logic                      product_first;
    logic [2:0]                product_tag;
    logic signed [23:0]        high_part [4];
    logic signed [24:0]        low_part [4];
    logic signed [15:0]        operand [4];
    logic signed [15:0]        weight [4];

    logic                      partial_valid;
    logic                      partial_pol;
    logic                      partial_first;
    logic [2:0]                partial_tag;
    logic signed [24:0]        high_re;
    logic signed [24:0]        high_im;
    logic signed [25:0]        low_re;
    logic signed [25:0]        low_im;

    logic signed [29:0]        full_re;
    logic signed [29:0]        full_im;

    logic                      rotated_valid;
    logic                      rotated_pol;
    logic                      rotated_first;
    logic [2:0]                rotated_tag;
    logic signed [15:0]        rotated_re;
    logic signed [15:0]        rotated_im;

    assign operand[0] = out_re[TWIDDLE_STAGE];
    assign operand[1] = out_im[TWIDDLE_STAGE];
    assign operand[2] = out_re[TWIDDLE_STAGE];
    assign operand[3] = out_im[TWIDDLE_STAGE];
    assign weight[0] = twiddle_re;
    assign weight[1] = twiddle_im;
    assign weight[2] = twiddle_im;
    assign weight[3] = twiddle_re;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            partial_valid <= 1'b0;
            rotated_valid <= 1'b0;
        end else begin
            product_valid <= out_valid[TWIDDLE_STAGE];
            partial_valid <= product_valid;
            rotated_valid <= partial_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_pol <= out_pol[TWIDDLE_STAGE];
        product_first <= out_first[TWIDDLE_STAGE];
        product_tag <= out_tag[TWIDDLE_STAGE];
        for (int k = 0; k < 4; k++) begin
            high_part[k] <= $signed(operand[k][15:8]) * weight[k];
            low_part[k] <= $signed({1'b0, operand[k][7:0]}) * weight[k];
        end

        partial_pol <= product_pol;
        partial_first <= product_first;
        partial_tag <= product_tag;
        high_re <= 25'(high_part[0]) - 25'(high_part[1]);
        high_im <= 25'(high_part[2]) + 25'(high_part[3]);
        low_re <= 26'(low_part[0]) - 26'(low_part[1]);
        low_im <= 26'(low_part[2]) + 26'(low_part[3]);

        rotated_pol <= partial_pol;
        rotated_first <= partial_first;
        rotated_tag <= partial_tag;
        rotated_re <= 16'(full_re >>> 14);
        rotated_im <= 16'(full_im >>> 14);
    end

    assign full_re = (30'(high_re) <<< 8) + 30'(low_re);
    assign full_im = (30'(high_im) <<< 8) + 30'(low_im);

    assign in_valid[TWIDDLE_STAGE+1] = rotated_valid;
    assign in_pol[TWIDDLE_STAGE+1] = rotated_pol;
    assign in_first[TWIDDLE_STAGE+1] = rotated_first;
    assign in_tag[TWIDDLE_STAGE+1] = rotated_tag;
    assign in_re[TWIDDLE_STAGE+1] = rotated_re;
    assign in_im[TWIDDLE_STAGE+1] = rotated_im;

    // output
    assign t_valid = out_valid[STAGES-1];
    assign t_pol = out_pol[STAGES-1];
    assign t_first = out_first[STAGES-1];
    assign t_tag = out_tag[STAGES-1];
    assign t_re = out_re[STAGES-1];
    assign t_im = out_im[STAGES-1];

    if (CHANNELS != 8 && CHANNELS != 16) begin : g_unsupported
        $error("CHANNELS must be 8 or 16");
    end

endmodule
