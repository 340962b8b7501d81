module pfs_sample_in #(
    parameter int CHANNELS = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    input  logic [15:0] smp_data,
    input  logic        smp_pol,
    input  logic        smp_pps,
    input  logic        armed,

    output logic        s_valid,
    output logic        s_pol,
    output logic [7:0]  s_re,
    output logic [7:0]  s_im,
    output logic        s_start,
    output logic        alt_error,
    output logic        zero_pair,
    output logic        pps_taken
);

    localparam int CHANNEL_BITS = $clog2(CHANNELS);

    logic                    pin_valid;
    logic                    pin_pol;
    logic                    pin_pps;
    logic                    pin_armed;
    logic [15:0]             pin_data;

    logic                    started;
    logic                    x_held;
    logic [15:0]             x_data;
    logic                    missing;

    logic                    queue_full;
    logic [15:0]             queue_x;
    logic [15:0]             queue_y;
    logic                    queue_start;

    logic [CHANNEL_BITS-1:0] pair_index;
    logic                    start_pending;
    logic                    pps_seen;

    logic                    sending_y;
    logic [15:0]             y_data;

    logic                    x_arrives;
    logic                    discard;
    logic                    pair_formed;
    logic                    missing_time;
    logic                    zero_insert;
    logic                    push;
    logic                    pop;
    logic                    take_pps;
    logic                    start_mark;

    // pin registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_pps <= 1'b0;
            pin_armed <= 1'b0;
        end else begin
            pin_valid <= smp_valid;
            pin_pps <= smp_pps;
            pin_armed <= armed;
        end
    end

    always_ff @(posedge clk) begin
        pin_pol <= smp_pol;
        pin_data <= smp_data;
    end

    // pair rules
    assign x_arrives = pin_valid & ~pin_pol;
    assign discard = started & pin_valid & (pin_pol ? ~x_held : x_held);
    assign pair_formed = pin_valid & pin_pol & x_held;
    assign missing_time = started & (~pin_valid | discard);
    assign zero_insert = missing_time & missing;
    assign push = pair_formed | zero_insert;
    assign pop = queue_full & ~sending_y;

    // start mark
    assign take_pps = pin_valid & pin_pps & pin_armed & ~pps_seen;
    assign start_mark = start_pending & (pair_index == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            x_held <= 1'b0;
            missing <= 1'b0;
        end else begin
            if (x_arrives) begin
                started <= 1'b1;
            end
            if (x_arrives) begin
                x_held <= 1'b1;
            end else if (pair_formed) begin
                x_held <= 1'b0;
            end
            if (missing_time) begin
                missing <= ~missing;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (x_arrives) begin
            x_data <= pin_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_index <= '0;
            start_pending <= 1'b0;
            pps_seen <= 1'b0;
            pps_taken <= 1'b0;
        end else begin
            if (push) begin
                pair_index <= pair_index + 1'b1;
            end
            if (take_pps) begin
                start_pending <= 1'b1;
            end else if (push && start_mark) begin
                start_pending <= 1'b0;
            end
            pps_seen <= pin_armed & (pps_seen | take_pps);
            pps_taken <= take_pps;
        end
    end

    // pair queue
    // at most two pairs are formed in any three consecutive cycles, and the sender takes a waiting pair at
    // least every second cycle, so one waiting entry beside the pair being sent is enough.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_full <= 1'b0;
        end else begin
            queue_full <= push | (queue_full & ~pop);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue_x <= pair_formed ? x_data : 16'd0;
            queue_y <= pair_formed ? pin_data : 16'd0;
            queue_start <= start_mark;
        end
    end

`ifndef SYNTHESIS
    // assertion enable
    // no register here is behind a clock gate, so a scan shift leaves the check true
    logic checks_off;

    pfs_check_enable u_check_enable (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .checks_off(checks_off)
    );

    queue_no_overflow: assert property (@(posedge clk) disable iff (checks_off) !(push && queue_full && !pop));
`endif

    // sender
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending_y <= 1'b0;
            s_valid <= 1'b0;
            s_start <= 1'b0;
            alt_error <= 1'b0;
            zero_pair <= 1'b0;
        end else begin
            sending_y <= pop;
            s_valid <= pop | sending_y;
            s_start <= pop & queue_start;
            alt_error <= discard;
            zero_pair <= zero_insert;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            y_data <= queue_y;
        end
        s_pol <= ~pop;
        s_re <= pop ? queue_x[15:8] : y_data[15:8];
        s_im <= pop ? queue_x[7:0] : y_data[7:0];
    end

endmodule
