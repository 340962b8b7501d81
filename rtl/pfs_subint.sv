module pfs_subint #(
    parameter int CHANNELS = 16,
    localparam int CHANNEL_BITS = $clog2(CHANNELS)
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    hclear_s,

    input  logic                    f_valid,
    input  logic                    f_first,
    input  logic                    f_start,
    output logic [2:0]              f_tag,

    input  logic                    fold_ready,
    input  logic                    fold_ready_soon,

    input  logic                    cap_valid,
    input  logic                    commit_accept,
    input  logic [2:0]              cap_flags,
    input  logic [47:0]             cap_count,
    input  logic [CHANNEL_BITS-1:0] cap_fft_shift,
    input  logic [4:0]              cap_det_shift,
    input  logic [23:0]             cap_length,

    output logic [CHANNEL_BITS-1:0] fft_shift,
    output logic [4:0]              det_shift,

    output logic [23:0]             hdr_number,
    output logic [47:0]             hdr_first_count,
    output logic [7:0]              hdr_fft_shift,
    output logic [4:0]              hdr_det_shift,
    output logic [23:0]             hdr_folded,
    output logic [31:0]             hdr_skipped
);

    typedef enum logic [2:0] {
        SEQ_IDLE,
        SEQ_FIRST,
        SEQ_WAIT,
        SEQ_GUARD,
        SEQ_OPEN
    } seq_state_t;

    seq_state_t              state;
    logic                    block;
    logic [47:0]             block_number;
    logic [47:0]             seq_count;
    logic                    block_clk;
    logic                    start_clk;

    logic                    accept_arm;
    logic                    accept_scale;
    logic [47:0]             arm_decision;
    logic                    arm_zero;
    logic                    arm_one;
    logic                    arm_two;
    logic                    decision_due;
    logic                    started;
    logic                    first;
    logic                    fold_seen_low;
    logic                    decide;
    logic                    first_due;
    logic                    start_tag;
    logic                    last_tag;
    logic [1:0]              guard;
    logic [23:0]             remaining;
    logic [31:0]             skip_count;

    logic [23:0]             length;
    logic [23:0]             length_used;
    logic                    wait_valid;
    logic [CHANNEL_BITS-1:0] wait_fft_shift;
    logic [4:0]              wait_det_shift;
    logic [23:0]             wait_length;

    assign block = f_valid & f_first;
    assign block_number = f_start ? 48'd0 : seq_count + 1'b1;

    // commits
    assign accept_arm = cap_valid & commit_accept & cap_flags[2];
    assign accept_scale = cap_valid & commit_accept & cap_flags[1] & ~cap_flags[2];

    // decision two blocks ahead of the first start; counts below three are settled at spectrum 0
    always_ff @(posedge clk) begin
        if (accept_arm) begin
            arm_decision <= cap_count - 48'd3;
            arm_zero <= cap_count == 48'd0;
            arm_one <= cap_count == 48'd1;
            arm_two <= cap_count == 48'd2;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_due <= 1'b0;
        end else begin
            decision_due <= started && seq_count == arm_decision && !arm_zero && !arm_one && !arm_two;
        end
    end

    always_comb begin
        decide = 1'b0;
        if (block && !hclear_s) begin
            if (state == SEQ_FIRST && fold_ready_soon) begin
                decide = f_start ? arm_two : decision_due;
            end else if (state == SEQ_WAIT && fold_ready) begin
                decide = fold_seen_low;
            end
        end
    end

    // tags for the block entering the FFT
    assign length_used = (length == 24'd0) ? 24'd1 : length;
    assign start_tag = !hclear_s && ((state == SEQ_GUARD && guard == 2'd1)
                                     || (state == SEQ_FIRST && f_start && arm_zero && fold_ready_soon));
    assign last_tag = (start_tag && length_used == 24'd1) || (state == SEQ_OPEN && remaining == 24'd1);
    assign f_tag = {last_tag, start_tag, f_start};

    // sequence
    assign first_due = block && state == SEQ_FIRST && (f_start ? (arm_zero || arm_one || arm_two) : decision_due);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SEQ_IDLE;
            started <= 1'b0;
            first <= 1'b0;
            fold_seen_low <= 1'b0;
        end else begin
            // a start can be marked in the last block of a clear, so those cycles do not count as the fold
            // having left idle
            if (!fold_ready_soon) begin
                fold_seen_low <= 1'b1;
            end
            if (block && f_start) begin
                started <= 1'b1;
            end
            if (accept_arm) begin
                state <= SEQ_FIRST;
                started <= 1'b0;
                first <= 1'b1;
            end else if (hclear_s) begin
                if (state == SEQ_GUARD || state == SEQ_OPEN || first_due) begin
                    state <= SEQ_WAIT;
                end
            end else if (block) begin
                if (start_tag) begin
                    first <= 1'b0;
                    fold_seen_low <= 1'b0;
                    state <= last_tag ? SEQ_WAIT : SEQ_OPEN;
                end else if (decide || (first_due && fold_ready_soon)) begin
                    state <= SEQ_GUARD;
                    fold_seen_low <= 1'b0;
                end else if (first_due) begin
                    state <= SEQ_WAIT;
                end else if (last_tag) begin
                    state <= SEQ_WAIT;
                end
            end
        end
    end

    // block counters; the blocks of a dropped sub-integration count as skipped
    pfs_clock_gate u_block_gate (
        .clk      (clk),
        .enable   (block),
        .scan_en  (scan_en),
        .gated_clk(block_clk)
    );

    always_ff @(posedge block_clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_count <= '0;
            guard <= '0;
            remaining <= '0;
            skip_count <= '0;
        end else begin
            seq_count <= block_number;
            if (first_due && f_start && arm_one) begin
                guard <= 2'd1;
            end else if (decide) begin
                guard <= 2'd2;
            end else if (guard != 2'd0) begin
                guard <= guard - 1'b1;
            end
            if (start_tag) begin
                remaining <= length_used - 1'b1;
            end else if (remaining != 24'd0) begin
                remaining <= remaining - 1'b1;
            end
            if (last_tag) begin
                skip_count <= '0;
            end else if (!(&skip_count)) begin
                skip_count <= skip_count + 1'b1;
            end
        end
    end

    // header values, held until the next start
    pfs_clock_gate u_start_gate (
        .clk      (clk),
        .enable   (block & start_tag),
        .scan_en  (scan_en),
        .gated_clk(start_clk)
    );

    always_ff @(posedge start_clk) begin
        hdr_number <= first ? 24'd0 : hdr_number + 1'b1;
        hdr_first_count <= block_number;
        hdr_skipped <= first ? 32'd0 : skip_count;
    end

    // scale set; the globals change only at a decision or an arm, after the last header that used them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_shift <= '0;
            det_shift <= '0;
            length <= '0;
            wait_valid <= 1'b0;
        end else if (accept_arm) begin
            fft_shift <= cap_fft_shift;
            det_shift <= cap_det_shift;
            length <= cap_length;
            wait_valid <= 1'b0;
        end else if (accept_scale) begin
            wait_valid <= 1'b1;
        end else if (decide && wait_valid) begin
            fft_shift <= wait_fft_shift;
            det_shift <= wait_det_shift;
            length <= wait_length;
            wait_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (accept_scale) begin
            wait_fft_shift <= cap_fft_shift;
            wait_det_shift <= cap_det_shift;
            wait_length <= cap_length;
        end
    end

    assign hdr_fft_shift = {{(8 - CHANNEL_BITS){1'b0}}, fft_shift};
    assign hdr_det_shift = det_shift;
    assign hdr_folded = length_used;

endmodule
