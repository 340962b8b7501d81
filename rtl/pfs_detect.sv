module pfs_detect #(
    parameter int CHANNELS = 16
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic [4:0]                      det_shift,

    input  logic                            t_valid,
    input  logic                            t_pol,
    input  logic [15:0]                     t_re,
    input  logic [15:0]                     t_im,
    input  logic                            t_first,
    input  logic [2:0]                      t_tag,

    output logic                            d_valid,
    output logic [$clog2(CHANNELS)-1:0]     d_slot,
    output logic [23:0]                     d_i,
    output logic [23:0]                     d_q,
    output logic [23:0]                     d_u,
    output logic [23:0]                     d_v,
    output logic [3:0]                      d_clamp,
    output logic                            d_first_slot,
    output logic                            d_last_slot,
    output logic [2:0]                      d_tag
);

    localparam int CHANNEL_BITS = $clog2(CHANNELS);

    logic               take_x;
    logic               take_y;
    logic               cross_phase;

    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [15:0] y_re;
    logic signed [15:0] y_im;
    logic               x_first;
    logic [2:0]         x_tag;

    logic signed [15:0] left [4];
    logic signed [15:0] right [4];

    logic               partial_x;
    logic               partial_y;
    logic               partial_cross;
    logic               partial_first;
    logic [2:0]         partial_tag;
    logic signed [23:0] high_part [4];
    logic signed [24:0] low_part [4];

    logic               product_x;
    logic               product_y;
    logic               product_cross;
    logic               product_first;
    logic [2:0]         product_tag;
    logic signed [31:0] product [4];

    logic               stokes_valid;
    logic               stokes_first;
    logic [2:0]         stokes_tag;
    logic signed [33:0] power_x;
    logic signed [33:0] stokes_i;
    logic signed [33:0] stokes_q;
    logic signed [33:0] stokes_u;
    logic signed [33:0] stokes_v;

    logic [CHANNEL_BITS-1:0] slot_next;

    // operands
    // a slot takes three cycles of the multipliers: the squares of X, then the squares of Y with two cross
    // products, then the other two cross products in the cycle after Y. Only the squares are needed in the
    // cycle of the next X, so that cycle can overlap the last one.
    assign take_x = t_valid & ~t_pol;
    assign take_y = t_valid & t_pol;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_phase <= 1'b0;
        end else begin
            cross_phase <= take_y;
        end
    end

    always_ff @(posedge clk) begin
        if (take_x) begin
            x_re <= t_re;
            x_im <= t_im;
            x_first <= t_first;
            x_tag <= t_tag;
        end
        if (take_y) begin
            y_re <= t_re;
            y_im <= t_im;
        end
    end

    assign left[0] = t_re;
    assign right[0] = t_re;
    assign left[1] = t_im;
    assign right[1] = t_im;
    assign left[2] = cross_phase ? x_im : x_re;
    assign right[2] = cross_phase ? y_re : t_re;
    assign left[3] = cross_phase ? x_re : x_im;
    assign right[3] = cross_phase ? y_im : t_im;

    // partial products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_x <= 1'b0;
            partial_y <= 1'b0;
            partial_cross <= 1'b0;
            product_x <= 1'b0;
            product_y <= 1'b0;
            product_cross <= 1'b0;
        end else begin
            partial_x <= take_x;
            partial_y <= take_y;
            partial_cross <= cross_phase;
            product_x <= partial_x;
            product_y <= partial_y;
            product_cross <= partial_cross;
        end
    end

    always_ff @(posedge clk) begin
        partial_first <= x_first;
        partial_tag <= x_tag;
        for (int k = 0; k < 4; k++) begin
            high_part[k] <= $signed(left[k][15:8]) * right[k];
            low_part[k] <= $signed({1'b0, left[k][7:0]}) * right[k];
        end

        product_first <= partial_first;
        product_tag <= partial_tag;
        for (int k = 0; k < 4; k++) begin
            product[k] <= (32'(high_part[k]) <<< 8) + 32'(low_part[k]);
        end
    end

    // stokes sums
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stokes_valid <= 1'b0;
        end else begin
            stokes_valid <= product_cross;
        end
    end

    always_ff @(posedge clk) begin
        if (product_x) begin
            power_x <= 34'(product[0]) + 34'(product[1]);
        end
        if (product_y) begin
            stokes_i <= power_x + 34'(product[0]) + 34'(product[1]);
            stokes_q <= power_x - 34'(product[0]) - 34'(product[1]);
            stokes_u <= (34'(product[2]) + 34'(product[3])) <<< 1;
        end
        if (product_cross) begin
            stokes_v <= (34'(product[2]) - 34'(product[3])) <<< 1;
            stokes_first <= product_first;
            stokes_tag <= product_tag;
        end
    end

    // shift and saturation
    function automatic logic [23:0] scale(input logic signed [33:0] value, input logic [4:0] shift);
        logic signed [33:0] shifted;
        shifted = value >>> shift;
        if (shifted > 34'sd8388607) begin
            return 24'h7FFFFF;
        end else if (shifted < -34'sd8388608) begin
            return 24'h800000;
        end else begin
            return shifted[23:0];
        end
    endfunction

    function automatic logic clamps(input logic signed [33:0] value, input logic [4:0] shift);
        logic signed [33:0] shifted;
        shifted = value >>> shift;
        return shifted > 34'sd8388607 || shifted < -34'sd8388608;
    endfunction

    assign slot_next = stokes_first ? '0 : d_slot + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
            d_slot <= '0;
            d_first_slot <= 1'b0;
            d_last_slot <= 1'b0;
            d_tag <= '0;
        end else begin
            d_valid <= stokes_valid;
            if (stokes_valid) begin
                d_slot <= slot_next;
                d_first_slot <= stokes_first;
                d_last_slot <= (slot_next == CHANNEL_BITS'(CHANNELS - 1));
            end
            if (stokes_valid && stokes_first) begin
                d_tag <= stokes_tag;
            end
        end
    end

    always_ff @(posedge clk) begin
        d_i <= scale(stokes_i, det_shift);
        d_q <= scale(stokes_q, det_shift);
        d_u <= scale(stokes_u, det_shift);
        d_v <= scale(stokes_v, det_shift);
        d_clamp <= {clamps(stokes_v, det_shift), clamps(stokes_u, det_shift), clamps(stokes_q, det_shift),
                    clamps(stokes_i, det_shift)};
    end

endmodule
