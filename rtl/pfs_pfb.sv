module pfs_pfb #(
    parameter int CHANNELS = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,

    input  logic        s_valid,
    input  logic        s_pol,
    input  logic [7:0]  s_re,
    input  logic [7:0]  s_im,
    input  logic        s_start,

    output logic        f_valid,
    output logic        f_pol,
    output logic [11:0] f_re,
    output logic [11:0] f_im,
    output logic        f_first,
    output logic        f_start
);

    localparam int CHANNEL_BITS = $clog2(CHANNELS);
    localparam int BLOCK = 2 * CHANNELS;

    logic                     tap_clk;
    logic [CHANNEL_BITS:0]    position;
    logic [CHANNEL_BITS-1:0]  phase_next;
    logic [1:0]               history;
    logic [2:0][15:0]         store_taps;

    logic signed [11:0]       coef_next [4];
    logic signed [11:0]       coef [4];
    logic signed [7:0]        tap_re [4];
    logic signed [7:0]        tap_im [4];

    logic                     product_valid;
    logic                     product_pol;
    logic                     product_first;
    logic                     product_start;
    logic signed [19:0]       product_re [4];
    logic signed [19:0]       product_im [4];

    logic signed [19:0]       sum_re;
    logic signed [19:0]       sum_im;

    // tap store, block position and history
    pfs_clock_gate u_tap_gate (
        .clk      (clk),
        .enable   (s_valid),
        .scan_en  (scan_en),
        .gated_clk(tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
            history <= '0;
        end else begin
            position <= position + 1'b1;
            if (position == '1 && history != 2'd3) begin
                history <= history + 1'b1;
            end
        end
    end

    pfs_delay_store #(
        .WIDTH(16),
        .DEPTH(BLOCK),
        .LINES(3)
    ) u_store (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .test_mode(test_mode),
        .valid    (s_valid),
        .valid_clk(tap_clk),
        .in_data  ({s_re, s_im}),
        .taps     (store_taps)
    );

    // coefficients
    // the coefficients of the next sample are registered on the free-running clock, so the ROM is off the
    // multiplier path. During reset they settle to those of position zero.
    assign phase_next = position[CHANNEL_BITS:1] + {{(CHANNEL_BITS-1){1'b0}}, s_valid & position[0]};

    pfs_pfb_rom #(
        .CHANNELS(CHANNELS)
    ) u_rom (
        .phase(phase_next),
        .coef (coef_next)
    );

    always_ff @(posedge clk) begin
        coef <= coef_next;
    end

    // products
    assign tap_re[0] = s_re;
    assign tap_im[0] = s_im;

    // the store has no reset. Instead, a tap reads zero until as many whole blocks have passed since reset
    // as it reaches back, which gives the zero history before the start.
    for (genvar t = 1; t < 4; t++) begin : g_taps
        assign tap_re[t] = (history >= 2'(t)) ? store_taps[t-1][15:8] : 8'd0;
        assign tap_im[t] = (history >= 2'(t)) ? store_taps[t-1][7:0] : 8'd0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= s_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_pol <= s_pol;
        product_first <= s_valid & (position == '0);
        product_start <= s_start;
        for (int t = 0; t < 4; t++) begin
            product_re[t] <= tap_re[t] * coef[t];
            product_im[t] <= tap_im[t] * coef[t];
        end
    end

    // sum and floor
    // no four coefficients of one phase add up to more than 2,426 in magnitude, so the sum stays within
    // 2,426 * 128 and the saturation to 12 bits after the shift never acts. The table generator checks this.
    assign sum_re = product_re[0] + product_re[1] + product_re[2] + product_re[3];
    assign sum_im = product_im[0] + product_im[1] + product_im[2] + product_im[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_valid <= 1'b0;
        end else begin
            f_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        f_pol <= product_pol;
        f_first <= product_first;
        f_start <= product_start;
        f_re <= 12'(sum_re >>> 8);
        f_im <= 12'(sum_im >>> 8);
    end

endmodule
