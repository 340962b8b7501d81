module pfs_fold #(
    parameter int CHANNELS = 16,
    localparam int CHANNEL_BITS = $clog2(CHANNELS),
    localparam int BIN_BITS = $clog2(1024 / CHANNELS)
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    test_mode,
    input  logic                    hclear_s,

    input  logic                    d_valid,
    input  logic [CHANNEL_BITS-1:0] d_slot,
    input  logic [23:0]             d_i,
    input  logic [23:0]             d_q,
    input  logic [23:0]             d_u,
    input  logic [23:0]             d_v,
    input  logic [3:0]              d_clamp,
    input  logic                    d_first_slot,
    input  logic                    d_last_slot,
    input  logic [2:0]              d_tag,
    input  logic [BIN_BITS-1:0]     p_bin,
    input  logic                    p_fold,

    input  logic [23:0]             hdr_number,
    input  logic [47:0]             hdr_first_count,
    input  logic [7:0]              hdr_fft_shift,
    input  logic [4:0]              hdr_det_shift,
    input  logic [23:0]             hdr_folded,
    input  logic [31:0]             hdr_skipped,
    output logic                    fold_ready,
    output logic                    fold_ready_soon,

    input  logic                    alt_error,
    input  logic                    zero_pair,

    input  logic                    status_req_s,
    input  logic [47:0]             spec_count,
    input  logic                    armed,
    input  logic                    running,
    input  logic                    model_pending,
    input  logic                    model_valid,
    input  logic [3:0]              reject_reason,
    input  logic [7:0]              reject_count,

    output logic                    wr_valid,
    output logic [32:0]             wr_data,
    input  logic [4:0]              wr_free
);

    typedef enum logic [2:0] {
        FOLD_CLEAR,
        FOLD_IDLE,
        FOLD_OPEN,
        FOLD_DRAIN,
        FOLD_DUMP,
        FOLD_ABORT
    } fold_state_t;

    typedef enum logic [2:0] {
        WRITE_IDLE,
        WRITE_STATUS,
        WRITE_HEADER,
        WRITE_PAYLOAD,
        WRITE_FLUSH,
        WRITE_TRAILER
    } write_state_t;

    localparam logic [31:0] TRAILER = {4'hf, 1'b0, 11'd0, 16'd4103};

    fold_state_t  fold_state;
    write_state_t write_state;
    logic [8:0]   timer;
    logic [11:0]  word;
    logic         parity;
    logic [3:0]   status_waiting;
    logic [3:0]   status_deferred;
    logic         status_new;
    logic         status_take;
    logic         status_drop;
    logic         status_word3;
    logic         status_lost;

    logic         fold_window;
    logic         fold_vector;
    logic         hold_valid;
    logic [9:0]   hold_address;
    logic [95:0]  hold_stokes;
    logic         e0_fold_load;
    logic         e0_load;
    logic         e0_clk;
    logic         e0_fold;
    logic         e0_dump;
    logic [1:0]   e0_lane;
    logic [9:0]   e0_address;
    logic [95:0]  e0_stokes;

    logic         credit;
    logic         direct_issue;
    logic         dump_issue;
    logic [4:0]   in_flight;
    logic         dump_valid1;
    logic         dump_valid2;
    logic [1:0]   dump_lane1;
    logic [1:0]   dump_lane2;
    logic [31:0]  lane_data [4];
    logic [31:0]  direct_word;
    logic         direct_last;
    logic         out_valid;
    logic         out_done;
    logic         out_last;
    logic [31:0]  out_data;

    logic         header_alt;
    logic         header_zero;
    logic [31:0]  alt_count;
    logic [31:0]  zero_count;
    logic [15:0]  status_count_high;

    logic         fold_start;
    logic [3:0]   lane_clamped;
    logic [3:0]   fold_clamped;
    logic [3:0]   det_clamped;

    // parity
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= 1'b0;
        end else begin
            parity <= ~parity;
        end
    end

    // fold control
    assign fold_window = (fold_state == FOLD_OPEN) || (fold_state == FOLD_IDLE && d_tag[1] && d_first_slot);
    assign fold_vector = d_valid & p_fold & fold_window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_state <= FOLD_CLEAR;
            timer <= '0;
        end else if (hclear_s) begin
            fold_state <= FOLD_ABORT;
            timer <= '0;
        end else begin
            case (fold_state)
                FOLD_CLEAR: begin
                    timer <= timer + 1'b1;
                    if (&timer) begin
                        fold_state <= FOLD_IDLE;
                    end
                end
                FOLD_IDLE: begin
                    if (d_valid && d_first_slot && d_tag[1]) begin
                        fold_state <= FOLD_OPEN;
                    end
                end
                FOLD_OPEN: begin
                    timer <= '0;
                    if (d_valid && d_last_slot && d_tag[2]) begin
                        fold_state <= FOLD_DRAIN;
                    end
                end
                FOLD_DRAIN: begin
                    timer <= timer + 1'b1;
                    if (timer == 9'd3) begin
                        fold_state <= FOLD_DUMP;
                    end
                end
                FOLD_DUMP: begin
                    if (write_state == WRITE_TRAILER && credit) begin
                        fold_state <= FOLD_IDLE;
                    end
                end
                default: begin
                    timer <= timer + 1'b1;
                    if (timer == 9'd3) begin
                        fold_state <= FOLD_CLEAR;
                        timer <= '0;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_ready <= 1'b0;
        end else begin
            fold_ready <= (fold_state == FOLD_IDLE) && !hclear_s;
        end
    end

    // ready within one block
    // a clear that ends within the next 2C cycles is over before a block marked now enters the FFT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_ready_soon <= 1'b0;
        end else begin
            fold_ready_soon <= !hclear_s && ((fold_state == FOLD_IDLE)
                                             || (fold_state == FOLD_CLEAR && timer >= 9'(512 - 2 * CHANNELS)));
        end
    end

    // parity hold for vectors completed on odd cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= fold_vector & parity;
        end
    end

    always_ff @(posedge clk) begin
        hold_address <= {p_bin, d_slot};
        hold_stokes <= {d_v, d_u, d_q, d_i};
    end

    // E0 register
    assign e0_fold_load = ~parity & (hold_valid | fold_vector);
    assign e0_load = e0_fold_load | dump_issue;

    pfs_clock_gate u_e0_gate (
        .clk      (clk),
        .enable   (e0_load),
        .scan_en  (scan_en),
        .gated_clk(e0_clk)
    );

    always_ff @(posedge e0_clk) begin
        if (dump_issue) begin
            e0_address <= word[11:2];
        end else if (hold_valid) begin
            e0_address <= hold_address;
        end else begin
            e0_address <= {p_bin, d_slot};
        end
        e0_stokes <= hold_valid ? hold_stokes : {d_v, d_u, d_q, d_i};
        e0_lane <= word[1:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e0_fold <= 1'b0;
            e0_dump <= 1'b0;
        end else begin
            e0_fold <= e0_fold_load;
            e0_dump <= dump_issue;
        end
    end

    // lanes
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        pfs_fold_lane u_lane (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .test_mode    (test_mode),
            .read_enable  (e0_fold | (e0_dump && e0_lane == lane)),
            .read_fold    (e0_fold),
            .address      (e0_address),
            .stokes       (e0_stokes[24*lane +: 24]),
            .clear_enable (fold_state == FOLD_CLEAR),
            .clear_address(timer),
            .read_data    (lane_data[lane]),
            .clamped      (lane_clamped[lane])
        );
    end

    // clamp flags of the sub-integration
    // the flags are cleared as the first vector of a sub-integration arrives, and take that vector's own
    // detector clamps, so that nothing folded before the start reaches its header
    assign fold_start = fold_state == FOLD_IDLE && d_valid && d_first_slot && d_tag[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_clamped <= '0;
            det_clamped <= '0;
        end else begin
            fold_clamped <= (fold_start ? 4'd0 : fold_clamped) | lane_clamped;
            det_clamped <= (fold_start ? 4'd0 : det_clamped) | (fold_vector ? d_clamp : 4'd0);
        end
    end

    // packet writer
    assign credit = (in_flight < wr_free) && !hclear_s;
    assign direct_issue = credit && (write_state == WRITE_STATUS || write_state == WRITE_HEADER
                                     || write_state == WRITE_TRAILER);
    assign dump_issue = credit && write_state == WRITE_PAYLOAD;

    // status requests
    // every request gets its own packet; up to 15 can wait behind a profile. Those waiting as a dump begins
    // go out ahead of its header, and those that come during the dump are deferred to its trailer, so that
    // a stream of requests cannot hold the header back
    assign status_new = status_req_s && !(&status_waiting);
    assign status_take = write_state == WRITE_IDLE && status_waiting != status_deferred;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_waiting <= '0;
        end else if (hclear_s) begin
            status_waiting <= '0;
        end else begin
            status_waiting <= status_waiting + {3'd0, status_new} - {3'd0, status_take};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_deferred <= '0;
        end else if (hclear_s || fold_state != FOLD_DUMP) begin
            status_deferred <= '0;
        end else begin
            status_deferred <= status_deferred + {3'd0, status_new};
        end
    end

    // lost request flag
    // a request that finds 15 waiting is lost; the flag goes out in word 3 of the next status packet
    // and clears as that word is written, and a loss in that same cycle is kept for the packet after
    assign status_drop = status_req_s && (&status_waiting);
    assign status_word3 = direct_issue && write_state == WRITE_STATUS && word[1:0] == 2'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_lost <= 1'b0;
        end else if (hclear_s) begin
            status_lost <= 1'b0;
        end else begin
            status_lost <= status_drop || (status_lost && !status_word3);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_state <= WRITE_IDLE;
            word <= '0;
        end else if (hclear_s) begin
            write_state <= WRITE_IDLE;
            word <= '0;
        end else begin
            case (write_state)
                WRITE_IDLE: begin
                    word <= '0;
                    if (status_take) begin
                        write_state <= WRITE_STATUS;
                    end else if (fold_state == FOLD_DUMP) begin
                        write_state <= WRITE_HEADER;
                    end
                end
                WRITE_STATUS: begin
                    if (credit) begin
                        word <= word + 1'b1;
                        if (word[1:0] == 2'd3) begin
                            write_state <= WRITE_IDLE;
                        end
                    end
                end
                WRITE_HEADER: begin
                    if (credit) begin
                        word <= word + 1'b1;
                        if (word[2:0] == 3'd6) begin
                            write_state <= WRITE_PAYLOAD;
                            word <= '0;
                        end
                    end
                end
                WRITE_PAYLOAD: begin
                    if (credit) begin
                        word <= word + 1'b1;
                        if (&word) begin
                            write_state <= WRITE_FLUSH;
                        end
                    end
                end
                WRITE_FLUSH: begin
                    if (!e0_dump && !dump_valid1 && !dump_valid2) begin
                        write_state <= WRITE_TRAILER;
                    end
                end
                default: begin
                    if (credit) begin
                        write_state <= WRITE_IDLE;
                    end
                end
            endcase
        end
    end

    // header, status and trailer words
    always_comb begin
        direct_word = TRAILER;
        direct_last = 1'b1;
        if (write_state == WRITE_STATUS) begin
            direct_last = word[1:0] == 2'd3;
            case (word[1:0])
                2'd0: direct_word = {4'h2, 28'd0};
                2'd1: direct_word = spec_count[31:0];
                2'd2: direct_word = {reject_count, reject_reason, model_valid, model_pending, running, armed,
                                     status_count_high};
                default: direct_word = {15'd0, status_lost, 16'd0};
            endcase
        end else if (write_state == WRITE_HEADER) begin
            direct_last = 1'b0;
            case (word[2:0])
                3'd0: direct_word = {4'h1, 4'h0, hdr_number};
                3'd1: direct_word = hdr_first_count[31:0];
                3'd2: direct_word = {3'd0, hdr_det_shift, hdr_fft_shift, hdr_first_count[47:32]};
                3'd3: direct_word = {det_clamped, fold_clamped, hdr_folded};
                3'd4: direct_word = hdr_skipped;
                3'd5: direct_word = alt_count;
                default: direct_word = zero_count;
            endcase
        end
    end

    // the high count is taken with word 1 so that words 1 and 2 agree
    always_ff @(posedge clk) begin
        if (direct_issue && write_state == WRITE_STATUS && word[1:0] == 2'd1) begin
            status_count_high <= spec_count[47:32];
        end
    end

    // event counters since the previous header
    assign header_alt = direct_issue && write_state == WRITE_HEADER && word[2:0] == 3'd5;
    assign header_zero = direct_issue && write_state == WRITE_HEADER && word[2:0] == 3'd6;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alt_count <= '0;
            zero_count <= '0;
        end else begin
            if (header_alt) begin
                alt_count <= {31'd0, alt_error};
            end else if (alt_error && !(&alt_count)) begin
                alt_count <= alt_count + 1'b1;
            end
            if (header_zero) begin
                zero_count <= {31'd0, zero_pair};
            end else if (zero_pair && !(&zero_count)) begin
                zero_count <= zero_count + 1'b1;
            end
        end
    end

    // dump read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_valid1 <= 1'b0;
            dump_valid2 <= 1'b0;
        end else begin
            dump_valid1 <= e0_dump & ~hclear_s;
            dump_valid2 <= dump_valid1 & ~hclear_s;
        end
    end

    always_ff @(posedge clk) begin
        dump_lane1 <= e0_lane;
        dump_lane2 <= dump_lane1;
    end

    // profile FIFO word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_done <= 1'b0;
            in_flight <= '0;
        end else if (hclear_s) begin
            out_valid <= 1'b0;
            out_done <= 1'b0;
            in_flight <= '0;
        end else begin
            out_valid <= direct_issue | dump_valid2;
            out_done <= out_valid;
            in_flight <= in_flight + {4'd0, direct_issue | dump_issue} - {4'd0, out_done};
        end
    end

    always_ff @(posedge clk) begin
        out_data <= dump_valid2 ? lane_data[dump_lane2] : direct_word;
        out_last <= ~dump_valid2 & direct_last;
    end

    assign wr_valid = out_valid;
    assign wr_data = {out_last, out_data};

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
    single_hold: assert property (@(posedge clk) disable iff (checks_off) !(hold_valid && fold_vector));
    even_load: assert property (@(posedge clk) disable iff (checks_off) e0_fold_load |-> !parity);
    one_source: assert property (@(posedge clk) disable iff (checks_off) !(e0_fold_load && dump_issue));
    one_word: assert property (@(posedge clk) disable iff (checks_off) !(direct_issue && dump_valid2));

    // a block marked just before an abort reaches the fold within two blocks, in the abort or early in the
    // clear after it, and is not folded there
    logic aborted_start;

    assign aborted_start = fold_state == FOLD_ABORT || (fold_state == FOLD_CLEAR && timer < 9'(4 * CHANNELS));

    start_after_clear: assert property (@(posedge clk) disable iff (checks_off || hclear_s)
                                        d_valid && d_first_slot && d_tag[1] && !aborted_start
                                        |-> fold_state == FOLD_IDLE);
`endif

endmodule
