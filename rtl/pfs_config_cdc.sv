module pfs_config_cdc (
    input  logic        hclk,
    input  logic        hrst_n,
    input  logic        sclear_h,
    input  logic        scan_en,
    input  logic        commit_request,
    input  logic [2:0]  commit_flags,
    input  logic [47:0] commit_count,
    input  logic        status_request,
    output logic        busy,

    input  logic        sclk,
    input  logic        srst_n,
    input  logic        hclear_s,
    output logic        cap_prepare,
    output logic        cap_valid,
    output logic [2:0]  cap_flags,
    output logic [47:0] cap_count,
    output logic        status_req_s
);

    localparam logic [2:0] FLAGS_SCALE = 3'b010;

    function automatic logic [3:0] gray_next(input logic [3:0] gray);
        logic [3:0] binary;
        binary[3] = gray[3];
        for (int i = 2; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        binary = binary + 4'd1;
        return binary ^ (binary >> 1);
    endfunction

    logic       request_toggle;
    logic [3:0] status_count;
    logic       ack_toggle;
    logic       ack_sync;
    logic [1:0] start_delay;
    logic       started;
    logic       copy_pending;
    logic       idle;
    logic       copy_issue;
    logic       flags_clock;
    logic [2:0] flags;

    // hclk side
    // sclear_h is valid only from the second cycle after hrst_n, so nothing is
    // accepted before then.
    assign started = start_delay[1];
    assign idle = (request_toggle == ack_sync);
    assign copy_issue = copy_pending && !sclear_h && idle && started;
    assign busy = !started || sclear_h || copy_pending || !idle;

    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            start_delay <= '0;
        end else begin
            start_delay <= {start_delay[0], 1'b1};
        end
    end

    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            copy_pending <= 1'b0;
        end else if (sclear_h) begin
            copy_pending <= 1'b1;
        end else if (copy_issue) begin
            copy_pending <= 1'b0;
        end
    end

    // status requests are counted, not toggled, so that requests taken while the sample side is
    // still settling after a reset are all passed on once it is enabled
    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            request_toggle <= 1'b0;
            status_count <= '0;
        end else if (sclear_h) begin
            request_toggle <= 1'b0;
            status_count <= '0;
        end else begin
            request_toggle <= request_toggle ^ (commit_request || copy_issue);
            if (status_request) begin
                status_count <= gray_next(status_count);
            end
        end
    end

    pfs_sync u_ack_sync (
        .clk     (hclk),
        .rst_n   (hrst_n),
        .async_in(ack_toggle),
        .sync_out(ack_sync)
    );

    // commit flags
    // No reset, because an hclk reset during a capture must not change them.
    pfs_clock_gate u_flags_gate (
        .clk      (hclk),
        .enable   (commit_request || copy_issue),
        .scan_en  (scan_en),
        .gated_clk(flags_clock)
    );

    always_ff @(posedge flags_clock) begin
        flags <= copy_issue ? FLAGS_SCALE : commit_flags;
    end

    assign cap_flags = flags;
    assign cap_count = commit_count;

    // sclk side
    logic       request_sync;
    logic       request_seen;
    logic [3:0] status_sync;
    logic [3:0] status_seen;
    logic [3:0] status_taken;
    logic [3:0] settle_count;
    logic       enabled;

    pfs_sync u_request_sync (
        .clk     (sclk),
        .rst_n   (srst_n),
        .async_in(request_toggle),
        .sync_out(request_sync)
    );

    pfs_sync #(
        .WIDTH(4)
    ) u_status_sync (
        .clk     (sclk),
        .rst_n   (srst_n),
        .async_in(status_count),
        .sync_out(status_sync)
    );

    // The toggle and the count pass one stage more than hclear_s, so an hclk reset that
    // drops them is always blocked by hclear_s before it can look like a request.
    always_ff @(posedge sclk or negedge srst_n) begin
        if (!srst_n) begin
            request_seen <= 1'b0;
            status_seen <= '0;
        end else begin
            request_seen <= request_sync;
            status_seen <= status_sync;
        end
    end

    // The hclk side can clear its toggles later than a short srst_n or
    // hclear_s ends, so the toggles are ignored for 15 cycles afterwards.
    // That covers both clocks at 12.8 to 20 ns.
    always_ff @(posedge sclk or negedge srst_n) begin
        if (!srst_n) begin
            settle_count <= '0;
        end else if (hclear_s) begin
            settle_count <= '0;
        end else if (settle_count != 4'hF) begin
            settle_count <= settle_count + 4'd1;
        end
    end

    assign enabled = (settle_count == 4'hF) && !hclear_s;

    // capture, then acknowledge a cycle later
    // cap_prepare marks the cycle before the capture, for compares that are registered ahead
    assign cap_prepare = enabled && (request_seen != ack_toggle) && !cap_valid;

    always_ff @(posedge sclk or negedge srst_n) begin
        if (!srst_n) begin
            cap_valid <= 1'b0;
            ack_toggle <= 1'b0;
        end else if (!enabled) begin
            cap_valid <= 1'b0;
            ack_toggle <= 1'b0;
        end else begin
            cap_valid <= cap_prepare;
            ack_toggle <= ack_toggle ^ cap_valid;
        end
    end

    // one request passed on per cycle
    always_ff @(posedge sclk or negedge srst_n) begin
        if (!srst_n) begin
            status_req_s <= 1'b0;
            status_taken <= '0;
        end else if (!enabled) begin
            status_req_s <= 1'b0;
            status_taken <= '0;
        end else begin
            status_req_s <= (status_seen != status_taken);
            if (status_seen != status_taken) begin
                status_taken <= gray_next(status_taken);
            end
        end
    end

`ifndef SYNTHESIS
    // requests ahead of the sample side
    // at most 10 can be taken before the sample side is enabled after a reset, and at most two more
    // are in the synchronizer; the sample side then passes one per sclk cycle, faster than they can
    // come. Unbounded copies of both counts show a wrap of the 4-bit count, which the count itself
    // would hide
    int  requests_taken = 0;
    int  requests_passed = 0;
    bit  srst_seen = 1'b0;
    bit  hrst_seen = 1'b0;

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            requests_taken <= 0;
            hrst_seen <= 1'b1;
        end else if (sclear_h) begin
            requests_taken <= 0;
        end else if (status_request) begin
            requests_taken <= requests_taken + 1;
        end
    end

    always @(posedge sclk or negedge srst_n) begin
        if (!srst_n) begin
            requests_passed <= 0;
            srst_seen <= 1'b1;
        end else if (!enabled) begin
            requests_passed <= 0;
        end else if (status_seen != status_taken) begin
            requests_passed <= requests_passed + 1;
        end
    end

    status_backlog_bounded: assert property (
        @(posedge sclk) disable iff (!srst_n || !hrst_n || !srst_seen || !hrst_seen || !enabled)
        requests_taken - requests_passed inside {[0:12]}
    );
`endif

endmodule
