module sclear_readers (
    input  logic        sclk,
    input  logic        srst_local_n,
    input  logic        hclear_s,
    input  logic        hclk,
    input  logic        hrst_local_n,
    input  logic        sclear_h,

    input  logic        commit_request,
    input  logic [2:0]  commit_flags,
    input  logic [47:0] commit_count,
    input  logic        status_request,
    input  logic        wr_valid,
    input  logic [32:0] wr_data,
    input  logic [15:0] bad_count,
    input  logic        host_out_ready,

    output logic        busy,
    output logic        cap_prepare,
    output logic        cap_valid,
    output logic [2:0]  cap_flags,
    output logic [47:0] cap_count,
    output logic        status_req_s,
    output logic [4:0]  wr_free,
    output logic        host_out_valid,
    output logic [31:0] host_out_data,
    output logic        host_out_last
);

    logic        rd_valid;
    logic        rd_ready;
    logic [32:0] rd_data;

    pfs_config_cdc u_config_cdc (
        .hclk          (hclk),
        .hrst_n        (hrst_local_n),
        .sclear_h      (sclear_h),
        .scan_en       (1'b0),
        .commit_request(commit_request),
        .commit_flags  (commit_flags),
        .commit_count  (commit_count),
        .status_request(status_request),
        .busy          (busy),
        .sclk          (sclk),
        .srst_n        (srst_local_n),
        .hclear_s      (hclear_s),
        .cap_prepare   (cap_prepare),
        .cap_valid     (cap_valid),
        .cap_flags     (cap_flags),
        .cap_count     (cap_count),
        .status_req_s  (status_req_s)
    );

    pfs_async_fifo #(
        .DEPTH(16),
        .WIDTH(33)
    ) u_profile_fifo (
        .scan_en  (1'b0),
        .wr_clk   (sclk),
        .wr_rst_n (srst_local_n),
        .wr_clear (hclear_s),
        .wr_valid (wr_valid),
        .wr_data  (wr_data),
        .wr_free  (wr_free),
        .rd_clk   (hclk),
        .rd_rst_n (hrst_local_n),
        .rd_clear (sclear_h),
        .rd_valid (rd_valid),
        .rd_ready (rd_ready),
        .rd_data  (rd_data)
    );

    pfs_profile_tx u_profile_tx (
        .hclk          (hclk),
        .hrst_n        (hrst_local_n),
        .sclear_h      (sclear_h),
        .fifo_valid    (rd_valid),
        .fifo_ready    (rd_ready),
        .fifo_data     (rd_data),
        .bad_count     (bad_count),
        .host_out_valid(host_out_valid),
        .host_out_ready(host_out_ready),
        .host_out_data (host_out_data),
        .host_out_last (host_out_last)
    );

endmodule

module sclear_sync_miter (
    input  logic        sclk,
    input  logic        srst_n,
    input  logic        hclk,
    input  logic        hrst_n,

    input  logic        commit_request,
    input  logic [2:0]  commit_flags,
    input  logic [47:0] commit_count,
    input  logic        status_request,
    input  logic        wr_valid,
    input  logic [32:0] wr_data,
    input  logic [15:0] bad_count,
    input  logic        host_out_ready
);

    // resets, as in the top level, in functional mode
    logic srst_local_n;
    logic hrst_local_n;
    logic hclear_s;
    logic sclear_gold;
    logic sclear_mutant;

    pfs_reset_sync u_srst_sync (
        .clk      (sclk),
        .rst_n_in (srst_n),
        .test_mode(1'b0),
        .rst_n_out(srst_local_n)
    );

    pfs_reset_sync u_hrst_sync (
        .clk      (hclk),
        .rst_n_in (hrst_n),
        .test_mode(1'b0),
        .rst_n_out(hrst_local_n)
    );

    pfs_sync u_hclear_sync (
        .clk     (sclk),
        .rst_n   (srst_local_n),
        .async_in(~hrst_local_n),
        .sync_out(hclear_s)
    );

    // the synchronizer and its mutant
    pfs_sync u_sclear_gold (
        .clk     (hclk),
        .rst_n   (hrst_local_n),
        .async_in(~srst_local_n),
        .sync_out(sclear_gold)
    );

`ifdef SPOILED
    // spoiled copy: the output stage holds its value through the reset
    logic sclear_held;
    logic stage1_spoiled;

    always_ff @(posedge hclk or negedge hrst_local_n) begin
        if (!hrst_local_n) begin
            stage1_spoiled <= 1'b0;
        end else begin
            stage1_spoiled <= ~srst_local_n;
            sclear_held <= stage1_spoiled;
        end
    end

    assign sclear_mutant = sclear_held;
`else
    logic mutant_stage1;

    assign mutant_stage1 = u_sclear_mutant.stage1;

    sclear_sync_mutant u_sclear_mutant (
        .clk     (hclk),
        .rst_n   (hrst_local_n),
        .async_in(~srst_local_n),
        .sync_out(sclear_mutant)
    );
`endif

    // readers
    logic [101:0] gold_out;
    logic [101:0] mutant_out;

    sclear_readers u_gold (
        .sclk          (sclk),
        .srst_local_n  (srst_local_n),
        .hclear_s      (hclear_s),
        .hclk          (hclk),
        .hrst_local_n  (hrst_local_n),
        .sclear_h      (sclear_gold),
        .commit_request(commit_request),
        .commit_flags  (commit_flags),
        .commit_count  (commit_count),
        .status_request(status_request),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data),
        .bad_count     (bad_count),
        .host_out_ready(host_out_ready),
        .busy          (gold_out[0]),
        .cap_prepare   (gold_out[1]),
        .cap_valid     (gold_out[2]),
        .cap_flags     (gold_out[5:3]),
        .cap_count     (gold_out[53:6]),
        .status_req_s  (gold_out[54]),
        .wr_free       (gold_out[59:55]),
        .host_out_valid(gold_out[60]),
        .host_out_data (gold_out[92:61]),
        .host_out_last (gold_out[93])
    );

    sclear_readers u_mutant (
        .sclk          (sclk),
        .srst_local_n  (srst_local_n),
        .hclear_s      (hclear_s),
        .hclk          (hclk),
        .hrst_local_n  (hrst_local_n),
        .sclear_h      (sclear_mutant),
        .commit_request(commit_request),
        .commit_flags  (commit_flags),
        .commit_count  (commit_count),
        .status_request(status_request),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data),
        .bad_count     (bad_count),
        .host_out_ready(host_out_ready),
        .busy          (mutant_out[0]),
        .cap_prepare   (mutant_out[1]),
        .cap_valid     (mutant_out[2]),
        .cap_flags     (mutant_out[5:3]),
        .cap_count     (mutant_out[53:6]),
        .status_req_s  (mutant_out[54]),
        .wr_free       (mutant_out[59:55]),
        .host_out_valid(mutant_out[60]),
        .host_out_data (mutant_out[92:61]),
        .host_out_last (mutant_out[93])
    );

    assign gold_out[101:94] = '0;
    assign mutant_out[101:94] = '0;

    // outputs
    always_comb begin
        outputs_agree: assert (gold_out == mutant_out);
    end

`ifndef SPOILED
    // invariant: the synchronizers differ only while the readers are in reset, and the readers agree
    logic [15:0] entries_agree;

    for (genvar i = 0; i < 16; i++) begin : g_entry
        assign entries_agree[i] = u_gold.u_profile_fifo.g_entry[i].entry == u_mutant.u_profile_fifo.g_entry[i].entry
                                  && u_gold.u_profile_fifo.g_entry[i].u_gate.u_cell.latched
                                     == u_mutant.u_profile_fifo.g_entry[i].u_gate.u_cell.latched;
    end

    always_comb begin
        sclear_in_reset: assert (sclear_gold == sclear_mutant || !hrst_local_n);
        first_stage: assert (u_sclear_gold.stage1 == mutant_stage1);

        cdc_agree: assert (u_gold.u_config_cdc.start_delay == u_mutant.u_config_cdc.start_delay
                           && u_gold.u_config_cdc.copy_pending == u_mutant.u_config_cdc.copy_pending
                           && u_gold.u_config_cdc.request_toggle == u_mutant.u_config_cdc.request_toggle
                           && u_gold.u_config_cdc.status_count == u_mutant.u_config_cdc.status_count
                           && u_gold.u_config_cdc.u_ack_sync.stage1 == u_mutant.u_config_cdc.u_ack_sync.stage1
                           && u_gold.u_config_cdc.ack_sync == u_mutant.u_config_cdc.ack_sync
                           && u_gold.u_config_cdc.flags == u_mutant.u_config_cdc.flags
                           && u_gold.u_config_cdc.u_flags_gate.u_cell.latched
                              == u_mutant.u_config_cdc.u_flags_gate.u_cell.latched
                           && u_gold.u_config_cdc.u_request_sync.stage1 == u_mutant.u_config_cdc.u_request_sync.stage1
                           && u_gold.u_config_cdc.u_status_sync.stage1 == u_mutant.u_config_cdc.u_status_sync.stage1
                           && u_gold.u_config_cdc.request_sync == u_mutant.u_config_cdc.request_sync
                           && u_gold.u_config_cdc.status_sync == u_mutant.u_config_cdc.status_sync
                           && u_gold.u_config_cdc.request_seen == u_mutant.u_config_cdc.request_seen
                           && u_gold.u_config_cdc.status_seen == u_mutant.u_config_cdc.status_seen
                           && u_gold.u_config_cdc.status_taken == u_mutant.u_config_cdc.status_taken
                           && u_gold.u_config_cdc.settle_count == u_mutant.u_config_cdc.settle_count
                           && u_gold.u_config_cdc.ack_toggle == u_mutant.u_config_cdc.ack_toggle);

        fifo_agree: assert (u_gold.u_profile_fifo.write_pointer == u_mutant.u_profile_fifo.write_pointer
                            && u_gold.u_profile_fifo.write_gray == u_mutant.u_profile_fifo.write_gray
                            && u_gold.u_profile_fifo.read_pointer == u_mutant.u_profile_fifo.read_pointer
                            && u_gold.u_profile_fifo.read_gray == u_mutant.u_profile_fifo.read_gray
                            && u_gold.u_profile_fifo.u_read_sync.stage1 == u_mutant.u_profile_fifo.u_read_sync.stage1
                            && u_gold.u_profile_fifo.read_gray_sync == u_mutant.u_profile_fifo.read_gray_sync
                            && u_gold.u_profile_fifo.read_seen == u_mutant.u_profile_fifo.read_seen
                            && u_gold.u_profile_fifo.write_settle == u_mutant.u_profile_fifo.write_settle
                            && u_gold.u_profile_fifo.u_write_sync.stage1 == u_mutant.u_profile_fifo.u_write_sync.stage1
                            && u_gold.u_profile_fifo.write_gray_sync == u_mutant.u_profile_fifo.write_gray_sync
                            && u_gold.u_profile_fifo.write_seen == u_mutant.u_profile_fifo.write_seen
                            && u_gold.u_profile_fifo.read_settle == u_mutant.u_profile_fifo.read_settle
                            && &entries_agree);

        tx_agree: assert (u_gold.u_profile_tx.word_count == u_mutant.u_profile_tx.word_count
                          && u_gold.u_profile_tx.status_packet == u_mutant.u_profile_tx.status_packet
                          && u_gold.u_profile_tx.truncating == u_mutant.u_profile_tx.truncating);
    end
`endif

endmodule
