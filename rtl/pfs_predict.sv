module pfs_predict #(
    parameter int CHANNELS = 16,
    localparam int CHANNEL_BITS = $clog2(CHANNELS),
    localparam int BIN_BITS = $clog2(1024 / CHANNELS)
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     test_mode,

    input  logic                     cap_prepare,
    input  logic                     cap_valid,
    input  logic [2:0]               cap_flags,
    input  logic [47:0]              cap_count,
    input  logic [63:0]              cap_phase,
    input  logic [63:0]              cap_diff1,
    input  logic [63:0]              cap_diff2,
    input  logic [63:0]              cap_diff3,
    input  logic [CHANNELS*32-1:0]   cap_offset,
    output logic                     commit_accept,
    output logic [3:0]               reject_reason,
    output logic [7:0]               reject_count,

    input  logic                     pps_taken,
    input  logic                     d_valid,
    input  logic [CHANNEL_BITS-1:0]  d_slot,
    input  logic                     d_first_slot,
    input  logic                     d_last_slot,
    input  logic [2:0]               d_tag,

    output logic                     armed,
    output logic                     running,
    output logic                     model_pending,
    output logic                     model_valid,
    output logic [47:0]              spec_count,
    output logic [BIN_BITS-1:0]      p_bin,
    output logic                     p_fold
);

    logic                    load_model;
    logic [3:0]              reason;
    logic                    accept_model;
    logic                    started;
    logic                    before_zero;
    logic                    prestart;
    logic                    pending_arm;
    logic                    pending_zero;
    logic                    pending_new;
    logic                    count_match;
    logic                    load;
    logic                    advance;
    logic                    step_low;
    logic                    step_high;

    localparam int OFFSET_PARTS = 4;
    localparam int PART_BITS = CHANNELS * 32 / OFFSET_PARTS;

    logic                    pending_clk;
    logic                    pending_diff_clk;
    logic [47:0]             pending_count;
    logic [63:0]             pending_phase;
    logic [63:0]             pending_diff1;
    logic [63:0]             pending_diff2;
    logic [31:0]             pending_diff3;
    logic [CHANNELS*32-1:0]  pending_offset;

    logic                    model_clk;
    logic [31:0]             diff3;
    logic [CHANNELS*32-1:0]  offset;

    logic                    low_clk;
    logic                    high_clk;
    logic [31:0]             phase_low;
    logic [31:0]             phase_high;
    logic [31:0]             diff1_low;
    logic [31:0]             diff1_high;
    logic [31:0]             diff2_low;
    logic [31:0]             diff2_high;
    logic                    carry_phase;
    logic                    carry_diff1;
    logic                    carry_diff2;
    logic [32:0]             sum_phase_low;
    logic [32:0]             sum_diff1_low;
    logic [32:0]             sum_diff2_low;
    logic [31:0]             sum_phase_high;
    logic [31:0]             sum_diff1_high;
    logic [31:0]             sum_diff2_high;

    logic                    count_passed;
    logic                    pending_settle;
    logic                    now_clk;
    logic [31:0]             phase_now;
    logic                    count_clk;
    logic                    count_event;
    logic [CHANNEL_BITS-1:0] next_slot;
    logic [31:0]             slot_offset;
    logic [31:0]             slot_phase;

    // commit acceptance
    assign load_model = cap_flags[0] | cap_flags[2];

    // the count is compared in the cycle before the capture to keep the compare off the load
    // enables; the margin of two covers the counter's step since then
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_passed <= 1'b0;
        end else if (cap_prepare) begin
            count_passed <= cap_count <= spec_count + 48'd2;
        end
    end

    always_comb begin
        if (cap_flags[2] && (armed || running)) begin
            reason = 4'd3;
        end else if (load_model && model_pending) begin
            reason = 4'd2;
        end else if (cap_flags[0] && !cap_flags[2] && count_passed) begin
            reason = 4'd1;
        end else begin
            reason = 4'd0;
        end
    end

    assign commit_accept = cap_valid && reason == 4'd0;
    assign accept_model = commit_accept && load_model;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reject_reason <= '0;
            reject_count <= '0;
        end else if (cap_valid && reason != 4'd0) begin
            reject_reason <= reason;
            if (!(&reject_count)) begin
                reject_count <= reject_count + 1'b1;
            end
        end
    end

    // arm and start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            running <= 1'b0;
            started <= 1'b0;
        end else begin
            if (commit_accept && cap_flags[2]) begin
                armed <= 1'b1;
            end else if (pps_taken) begin
                armed <= 1'b0;
            end
            if (pps_taken && armed) begin
                running <= 1'b1;
            end
            if (running && d_valid && d_first_slot && d_tag[0]) begin
                started <= 1'b1;
            end
        end
    end

    // spectra between the arm and spectrum 0 do not step an arm's model
    assign before_zero = running & ~started;
    assign prestart = armed | before_zero;

    // spectrum counter
    // the pps zeroes the count, which holds until spectrum 0 leaves the detector, so that the blocks
    // formed before the pps are not counted
    assign count_event = pps_taken | (d_valid & d_last_slot & ~before_zero);

    pfs_clock_gate u_count_gate (
        .clk      (clk),
        .enable   (count_event),
        .scan_en  (scan_en),
        .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            spec_count <= '0;
        end else if (pps_taken) begin
            spec_count <= '0;
        end else begin
            spec_count <= spec_count + 1'b1;
        end
    end

    // waiting phase model
    // the copy is taken a cycle after the accept, while the register file is still held, so that
    // no path from the host domain reaches the gate's enable
    // the model's words have gates of their own, of at most about 160 flip-flops, so that no
    // gate needs a deep tree of its own below it
    pfs_clock_gate u_pending_gate (
        .clk      (clk),
        .enable   (pending_new),
        .scan_en  (scan_en),
        .gated_clk(pending_clk)
    );

    pfs_clock_gate u_pending_diff_gate (
        .clk      (clk),
        .enable   (pending_new),
        .scan_en  (scan_en),
        .gated_clk(pending_diff_clk)
    );

    always_ff @(posedge pending_clk) begin
        pending_count <= cap_count;
        pending_phase <= cap_phase;
    end

    always_ff @(posedge pending_diff_clk) begin
        pending_diff1 <= cap_diff1;
        pending_diff2 <= cap_diff2;
        pending_diff3 <= cap_diff3[63:32];
    end

    for (genvar part = 0; part < OFFSET_PARTS; part++) begin : g_pending_offset
        logic part_clk;

        pfs_clock_gate u_gate (
            .clk      (clk),
            .enable   (pending_new),
            .scan_en  (scan_en),
            .gated_clk(part_clk)
        );

        always_ff @(posedge part_clk) begin
            pending_offset[part*PART_BITS +: PART_BITS] <= cap_offset[part*PART_BITS +: PART_BITS];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            model_pending <= 1'b0;
            pending_arm <= 1'b0;
            model_valid <= 1'b0;
        end else begin
            if (accept_model) begin
                model_pending <= 1'b1;
                pending_arm <= cap_flags[2];
            end else if (load) begin
                model_pending <= 1'b0;
            end
            if (load) begin
                model_valid <= 1'b1;
            end
        end
    end

    // the compares are registered and ignored for two cycles after a new count; a count is accepted only two or
    // more spectra ahead, so no load is missed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_new <= 1'b0;
            pending_settle <= 1'b0;
            count_match <= 1'b0;
            pending_zero <= 1'b0;
        end else begin
            pending_new <= accept_model;
            pending_settle <= pending_new;
            count_match <= pending_count == spec_count + 48'd1;
            pending_zero <= pending_count == 48'd0;
        end
    end

    // an arm's model for spectrum 0 loads at the pps and waits for spectrum 0 without stepping
    assign load = model_pending && !pending_new && !pending_settle
                  && ((pending_arm && pending_zero && running)
                      || (!prestart && count_match && d_valid && d_last_slot));
    assign advance = d_valid && d_last_slot && model_valid && !prestart && !load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_low <= 1'b0;
            step_high <= 1'b0;
        end else begin
            step_low <= load | advance;
            step_high <= step_low & ~load;
        end
    end

    // active phase model
    pfs_clock_gate u_model_gate (
        .clk      (clk),
        .enable   (load),
        .scan_en  (scan_en),
        .gated_clk(model_clk)
    );

    always_ff @(posedge model_clk) begin
        diff3 <= pending_diff3;
    end

    for (genvar part = 0; part < OFFSET_PARTS; part++) begin : g_offset
        logic part_clk;

        pfs_clock_gate u_gate (
            .clk      (clk),
            .enable   (load),
            .scan_en  (scan_en),
            .gated_clk(part_clk)
        );

        always_ff @(posedge part_clk) begin
            offset[part*PART_BITS +: PART_BITS] <= pending_offset[part*PART_BITS +: PART_BITS];
        end
    end

    // forward differences, low halves then high halves; the high halves still hold the old values in the low step
    assign sum_phase_low = {1'b0, phase_low} + {1'b0, diff1_high[7:0], diff1_low[31:8]};
    assign sum_diff1_low = {1'b0, diff1_low} + {1'b0, diff2_high[23:0], diff2_low[31:24]};
    assign sum_diff2_low = {1'b0, diff2_low} + {1'b0, diff3};
    assign sum_phase_high = phase_high + {{8{diff1_high[31]}}, diff1_high[31:8]} + {31'd0, carry_phase};
    assign sum_diff1_high = diff1_high + {{24{diff2_high[31]}}, diff2_high[31:24]} + {31'd0, carry_diff1};
    assign sum_diff2_high = diff2_high + {32{diff3[31]}} + {31'd0, carry_diff2};

    pfs_clock_gate u_low_gate (
        .clk      (clk),
        .enable   (load | step_low),
        .scan_en  (scan_en),
        .gated_clk(low_clk)
    );

    pfs_clock_gate u_high_gate (
        .clk      (clk),
        .enable   (load | step_high),
        .scan_en  (scan_en),
        .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
        phase_low <= load ? pending_phase[31:0] : sum_phase_low[31:0];
        diff1_low <= load ? pending_diff1[31:0] : sum_diff1_low[31:0];
        diff2_low <= load ? pending_diff2[31:0] : sum_diff2_low[31:0];
        carry_phase <= sum_phase_low[32];
        carry_diff1 <= sum_diff1_low[32];
        carry_diff2 <= sum_diff2_low[32];
    end

    always_ff @(posedge high_clk) begin
        phase_high <= load ? pending_phase[63:32] : sum_phase_high;
        diff1_high <= load ? pending_diff1[63:32] : sum_diff1_high;
        diff2_high <= load ? pending_diff2[63:32] : sum_diff2_high;
    end

    // phase of the spectrum at the detector output; the stepped registers run one spectrum ahead
    pfs_clock_gate u_now_gate (
        .clk      (clk),
        .enable   (load | advance),
        .scan_en  (scan_en),
        .gated_clk(now_clk)
    );

    always_ff @(posedge now_clk) begin
        phase_now <= load ? pending_phase[63:32] : phase_high;
    end

    // bin of the next slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_slot <= '0;
        end else if (d_valid) begin
            next_slot <= d_slot + 1'b1;
        end
    end

    assign slot_offset = offset[32*next_slot +: 32];
    assign slot_phase = phase_now - slot_offset;

    always_ff @(posedge clk) begin
        p_bin <= slot_phase[31 -: BIN_BITS];
    end

    assign p_fold = model_valid;

`ifndef SYNTHESIS
    // assertion enable
    logic checks_off;

    pfs_check_enable u_check_enable (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .checks_off(checks_off)
    );

    // checks
    vector_spacing: assert property (@(posedge clk) disable iff (checks_off) d_valid |=> !d_valid);
    slot_order: assert property (@(posedge clk) disable iff (checks_off) d_valid |-> d_slot == next_slot);
    step_spacing: assert property (@(posedge clk) disable iff (checks_off) step_high |-> !advance && !load);
`endif

endmodule
