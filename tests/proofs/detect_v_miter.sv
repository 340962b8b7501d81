// a vector shorter than 27,453, and a part within it
function automatic logic short(input logic signed [15:0] re, input logic signed [15:0] im);
    return 34'(re) * 34'(re) + 34'(im) * 34'(im) < 34'sd753667209;
endfunction

function automatic logic part_short(input logic signed [15:0] part);
    return part <= 16'sd27453 && part >= -16'sd27453;
endfunction

// a product as the detector forms it, from a high and a low partial product
function automatic logic signed [31:0] exact_product(input logic signed [15:0] left, input logic signed [15:0] right);
    logic signed [23:0] high;
    logic signed [24:0] low;
    high = $signed(left[15:8]) * right;
    low = $signed({1'b0, left[7:0]}) * right;
    return (32'(high) <<< 8) + 32'(low);
endfunction

module detect_v_miter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [4:0]  det_shift,
    input  logic        t_valid,
    input  logic        t_pol,
    input  logic [15:0] t_re,
    input  logic [15:0] t_im,
    input  logic        t_first,
    input  logic [2:0]  t_tag
);

    logic        d_valid;
    logic [3:0]  d_slot;
    logic [23:0] d_i;
    logic [23:0] d_q;
    logic [23:0] d_u;
    logic [23:0] d_v;
    logic [3:0]  d_clamp;
    logic        d_first_slot;
    logic        d_last_slot;
    logic [2:0]  d_tag;

    pfs_detect #(
        .CHANNELS(16)
    ) u_detect (
        .clk         (clk),
        .rst_n       (rst_n),
        .det_shift   (det_shift),
        .t_valid     (t_valid),
        .t_pol       (t_pol),
        .t_re        (t_re),
        .t_im        (t_im),
        .t_first     (t_first),
        .t_tag       (t_tag),
        .d_valid     (d_valid),
        .d_slot      (d_slot),
        .d_i         (d_i),
        .d_q         (d_q),
        .d_u         (d_u),
        .d_v         (d_v),
        .d_clamp     (d_clamp),
        .d_first_slot(d_first_slot),
        .d_last_slot (d_last_slot),
        .d_tag       (d_tag)
    );

    // the mutant's V register: bit 31 of the shifted value stuck at 0 in the upper compare
    function automatic logic [23:0] scale_mutant(input logic signed [33:0] value, input logic [4:0] shift);
        logic signed [33:0] shifted;
        logic signed [33:0] compared;
        shifted = value >>> shift;
`ifdef SPOILED
        compared = {shifted[33:24], 1'b0, shifted[22:0]};
`else
        compared = {shifted[33:32], 1'b0, shifted[30:0]};
`endif
        if (compared > 34'sd8388607) begin
            return 24'h7FFFFF;
        end else if (shifted < -34'sd8388608) begin
            return 24'h800000;
        end else begin
            return shifted[23:0];
        end
    endfunction

    logic [23:0] d_v_mutant;

    always_ff @(posedge clk) begin
        d_v_mutant <= scale_mutant(u_detect.stokes_v, det_shift);
    end

    // input bound
    // x and y take only vectors that arrive with t_valid, so the bound on a valid input is placed on them
    always_comb begin
`ifdef PARTS_ONLY
        part_bound: assume (part_short(u_detect.x_re) && part_short(u_detect.x_im)
                            && part_short(u_detect.y_re) && part_short(u_detect.y_im));
`else
        vector_bound: assume (short(u_detect.x_re, u_detect.x_im) && short(u_detect.y_re, u_detect.y_im));
`endif
    end

    // the cross product lemma, proved on its own
    always_comb begin
        if (u_detect.cross_phase) begin
            cross_lemma: assume (!short(u_detect.x_re, u_detect.x_im) || !short(u_detect.y_re, u_detect.y_im)
                                 || 34'(exact_product(u_detect.left[2], u_detect.right[2]))
                                    - 34'(exact_product(u_detect.left[3], u_detect.right[3])) < 34'sd1073741824);
        end
    end

    // output
    always_comb begin
        v_agrees: assert (d_v == d_v_mutant);
    end

    // invariant
    always_comb begin
        if (u_detect.partial_cross) begin
            partial_below: assert (34'((32'(u_detect.high_part[2]) <<< 8) + 32'(u_detect.low_part[2]))
                                   - 34'((32'(u_detect.high_part[3]) <<< 8) + 32'(u_detect.low_part[3]))
                                   < 34'sd1073741824);
        end
        if (u_detect.product_cross) begin
            product_below: assert (34'(u_detect.product[2]) - 34'(u_detect.product[3]) < 34'sd1073741824);
        end
        v_below: assert (u_detect.stokes_v < 34'sd2147483648);
    end

endmodule

module detect_v_lemma (
    input  logic signed [15:0] x_re,
    input  logic signed [15:0] x_im,
    input  logic signed [15:0] y_re,
    input  logic signed [15:0] y_im
);

    // the detector's cross phase multiplies x_im by y_re and x_re by y_im
    always_comb begin
`ifdef PARTS_ONLY
        if (part_short(x_re) && part_short(x_im) && part_short(y_re) && part_short(y_im)) begin
`else
        if (short(x_re, x_im) && short(y_re, y_im)) begin
`endif
            cross_below: assert (34'(exact_product(x_im, y_re)) - 34'(exact_product(x_re, y_im)) < 34'sd1073741824);
        end
    end

endmodule
