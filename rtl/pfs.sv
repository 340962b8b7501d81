module pfs #(
    parameter int CHANNELS = 16
) (
    input  logic        sclk,
    input  logic        srst_n,
    input  logic        smp_valid,
    input  logic [15:0] smp_data,
    input  logic        smp_pol,
    input  logic        smp_pps,

    input  logic        hclk,
    input  logic        hrst_n,
    input  logic        host_in_valid,
    output logic        host_in_ready,
    input  logic [15:0] host_in_data,
    input  logic        host_in_last,
    output logic        host_out_valid,
    input  logic        host_out_ready,
    output logic [31:0] host_out_data,
    output logic        host_out_last,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int CHANNEL_BITS = $clog2(CHANNELS);
    localparam int BIN_BITS = $clog2(1024 / CHANNELS);

    // resets
    logic srst_local_n;
    logic hrst_local_n;
    logic hclear_s;
    logic sclear_h;

    pfs_reset_sync u_srst_sync (
        .clk      (sclk),
        .rst_n_in (srst_n),
        .test_mode(test_mode),
        .rst_n_out(srst_local_n)
    );

    pfs_reset_sync u_hrst_sync (
        .clk      (hclk),
        .rst_n_in (hrst_n),
        .test_mode(test_mode),
        .rst_n_out(hrst_local_n)
    );

    // each domain sees the other's reset as a synchronous clear
    pfs_sync u_hclear_sync (
        .clk     (sclk),
        .rst_n   (srst_local_n),
        .async_in(~hrst_local_n),
        .sync_out(hclear_s)
    );

    pfs_sync u_sclear_sync (
        .clk     (hclk),
        .rst_n   (hrst_local_n),
        .async_in(~srst_local_n),
        .sync_out(sclear_h)
    );

    // host register file
    logic                   cdc_busy;
    logic                   commit_request;
    logic [2:0]             commit_flags;
    logic [47:0]            commit_count;
    logic                   status_request;
    logic [63:0]            reg_phase;
    logic [63:0]            reg_diff1;
    logic [63:0]            reg_diff2;
    logic [63:0]            reg_diff3;
    logic [CHANNELS*32-1:0] reg_offset;
    logic [7:0]             reg_fft_shift;
    logic [4:0]             reg_det_shift;
    logic [23:0]            reg_subint_len;
    logic [15:0]            bad_count;

    pfs_host_rx #(
        .CHANNELS(CHANNELS)
    ) u_host_rx (
        .hclk          (hclk),
        .hrst_n        (hrst_local_n),
        .scan_en       (scan_en),
        .host_in_valid (host_in_valid),
        .host_in_ready (host_in_ready),
        .host_in_data  (host_in_data),
        .host_in_last  (host_in_last),
        .cdc_busy      (cdc_busy),
        .commit_request(commit_request),
        .commit_flags  (commit_flags),
        .commit_count  (commit_count),
        .status_request(status_request),
        .phase         (reg_phase),
        .diff1         (reg_diff1),
        .diff2         (reg_diff2),
        .diff3         (reg_diff3),
        .offset        (reg_offset),
        .fft_shift     (reg_fft_shift),
        .det_shift     (reg_det_shift),
        .subint_len    (reg_subint_len),
        .bad_count     (bad_count)
    );

    // configuration crossing
    logic        cap_prepare;
    logic        cap_valid;
    logic [2:0]  cap_flags;
    logic [47:0] cap_count;
    logic        status_req_s;

    pfs_config_cdc u_config_cdc (
        .hclk          (hclk),
        .hrst_n        (hrst_local_n),
        .sclear_h      (sclear_h),
        .scan_en       (scan_en),
        .commit_request(commit_request),
        .commit_flags  (commit_flags),
        .commit_count  (commit_count),
        .status_request(status_request),
        .busy          (cdc_busy),
        .sclk          (sclk),
        .srst_n        (srst_local_n),
        .hclear_s      (hclear_s),
        .cap_prepare   (cap_prepare),
        .cap_valid     (cap_valid),
        .cap_flags     (cap_flags),
        .cap_count     (cap_count),
        .status_req_s  (status_req_s)
    );

    // sample input
    logic       armed;
    logic       s_valid;
    logic       s_pol;
    logic [7:0] s_re;
    logic [7:0] s_im;
    logic       s_start;
    logic       alt_error;
    logic       zero_pair;
    logic       pps_taken;

    pfs_sample_in #(
        .CHANNELS(CHANNELS)
    ) u_sample_in (
        .clk      (sclk),
        .rst_n    (srst_local_n),
        .smp_valid(smp_valid),
        .smp_data (smp_data),
        .smp_pol  (smp_pol),
        .smp_pps  (smp_pps),
        .armed    (armed),
        .s_valid  (s_valid),
        .s_pol    (s_pol),
        .s_re     (s_re),
        .s_im     (s_im),
        .s_start  (s_start),
        .alt_error(alt_error),
        .zero_pair(zero_pair),
        .pps_taken(pps_taken)
    );

    // filter bank
    logic        f_valid;
    logic        f_pol;
    logic [11:0] f_re;
    logic [11:0] f_im;
    logic        f_first;
    logic        f_start;
    logic [2:0]  f_tag;

    pfs_pfb #(
        .CHANNELS(CHANNELS)
    ) u_pfb (
        .clk      (sclk),
        .rst_n    (srst_local_n),
        .scan_en  (scan_en),
        .test_mode(test_mode),
        .s_valid  (s_valid),
        .s_pol    (s_pol),
        .s_re     (s_re),
        .s_im     (s_im),
        .s_start  (s_start),
        .f_valid  (f_valid),
        .f_pol    (f_pol),
        .f_re     (f_re),
        .f_im     (f_im),
        .f_first  (f_first),
        .f_start  (f_start)
    );

    // sub-integration sequencer
    logic                    commit_accept;
    logic                    fold_ready;
    logic                    fold_ready_soon;
    logic [CHANNEL_BITS-1:0] fft_shift;
    logic [4:0]              det_shift;
    logic [23:0]             hdr_number;
    logic [47:0]             hdr_first_count;
    logic [7:0]              hdr_fft_shift;
    logic [4:0]              hdr_det_shift;
    logic [23:0]             hdr_folded;
    logic [31:0]             hdr_skipped;

    pfs_subint #(
        .CHANNELS(CHANNELS)
    ) u_subint (
        .clk            (sclk),
        .rst_n          (srst_local_n),
        .scan_en        (scan_en),
        .hclear_s       (hclear_s),
        .f_valid        (f_valid),
        .f_first        (f_first),
        .f_start        (f_start),
        .f_tag          (f_tag),
        .fold_ready     (fold_ready),
        .fold_ready_soon(fold_ready_soon),
        .cap_valid      (cap_valid),
        .commit_accept  (commit_accept),
        .cap_flags      (cap_flags),
        .cap_count      (cap_count),
        .cap_fft_shift  (reg_fft_shift[CHANNEL_BITS-1:0]),
        .cap_det_shift  (reg_det_shift),
        .cap_length     (reg_subint_len),
        .fft_shift      (fft_shift),
        .det_shift      (det_shift),
        .hdr_number     (hdr_number),
        .hdr_first_count(hdr_first_count),
        .hdr_fft_shift  (hdr_fft_shift),
        .hdr_det_shift  (hdr_det_shift),
        .hdr_folded     (hdr_folded),
        .hdr_skipped    (hdr_skipped)
    );

    // fft
    logic        t_valid;
    logic        t_pol;
    logic [15:0] t_re;
    logic [15:0] t_im;
    logic        t_first;
    logic [2:0]  t_tag;

    pfs_fft #(
        .CHANNELS(CHANNELS)
    ) u_fft (
        .clk      (sclk),
        .rst_n    (srst_local_n),
        .scan_en  (scan_en),
        .test_mode(test_mode),
        .fft_shift(fft_shift),
        .f_valid  (f_valid),
        .f_pol    (f_pol),
        .f_re     (f_re),
        .f_im     (f_im),
        .f_first  (f_first),
        .f_tag    (f_tag),
        .t_valid  (t_valid),
        .t_pol    (t_pol),
        .t_re     (t_re),
        .t_im     (t_im),
        .t_first  (t_first),
        .t_tag    (t_tag)
    );

    // detector
    logic                    d_valid;
    logic [CHANNEL_BITS-1:0] d_slot;
    logic [23:0]             d_i;
    logic [23:0]             d_q;
    logic [23:0]             d_u;
    logic [23:0]             d_v;
    logic [3:0]              d_clamp;
    logic                    d_first_slot;
    logic                    d_last_slot;
    logic [2:0]              d_tag;

    pfs_detect #(
        .CHANNELS(CHANNELS)
    ) u_detect (
        .clk         (sclk),
        .rst_n       (srst_local_n),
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

    // predictor
    logic                running;
    logic                model_pending;
    logic                model_valid;
    logic [47:0]         spec_count;
    logic [3:0]          reject_reason;
    logic [7:0]          reject_count;
    logic [BIN_BITS-1:0] p_bin;
    logic                p_fold;

    pfs_predict #(
        .CHANNELS(CHANNELS)
    ) u_predict (
        .clk          (sclk),
        .rst_n        (srst_local_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .cap_prepare  (cap_prepare),
        .cap_valid    (cap_valid),
        .cap_flags    (cap_flags),
        .cap_count    (cap_count),
        .cap_phase    (reg_phase),
        .cap_diff1    (reg_diff1),
        .cap_diff2    (reg_diff2),
        .cap_diff3    (reg_diff3),
        .cap_offset   (reg_offset),
        .commit_accept(commit_accept),
        .reject_reason(reject_reason),
        .reject_count (reject_count),
        .pps_taken    (pps_taken),
        .d_valid      (d_valid),
        .d_slot       (d_slot),
        .d_first_slot (d_first_slot),
        .d_last_slot  (d_last_slot),
        .d_tag        (d_tag),
        .armed        (armed),
        .running      (running),
        .model_pending(model_pending),
        .model_valid  (model_valid),
        .spec_count   (spec_count),
        .p_bin        (p_bin),
        .p_fold       (p_fold)
    );

    // fold
    logic        wr_valid;
    logic [32:0] wr_data;
    logic [4:0]  wr_free;

    pfs_fold #(
        .CHANNELS(CHANNELS)
    ) u_fold (
        .clk            (sclk),
        .rst_n          (srst_local_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .hclear_s       (hclear_s),
        .d_valid        (d_valid),
        .d_slot         (d_slot),
        .d_i            (d_i),
        .d_q            (d_q),
        .d_u            (d_u),
        .d_v            (d_v),
        .d_clamp        (d_clamp),
        .d_first_slot   (d_first_slot),
        .d_last_slot    (d_last_slot),
        .d_tag          (d_tag),
        .p_bin          (p_bin),
        .p_fold         (p_fold),
        .hdr_number     (hdr_number),
        .hdr_first_count(hdr_first_count),
        .hdr_fft_shift  (hdr_fft_shift),
        .hdr_det_shift  (hdr_det_shift),
        .hdr_folded     (hdr_folded),
        .hdr_skipped    (hdr_skipped),
        .fold_ready     (fold_ready),
        .fold_ready_soon(fold_ready_soon),
        .alt_error      (alt_error),
        .zero_pair      (zero_pair),
        .status_req_s   (status_req_s),
        .spec_count     (spec_count),
        .armed          (armed),
        .running        (running),
        .model_pending  (model_pending),
        .model_valid    (model_valid),
        .reject_reason  (reject_reason),
        .reject_count   (reject_count),
        .wr_valid       (wr_valid),
        .wr_data        (wr_data),
        .wr_free        (wr_free)
    );

    // profile crossing
    logic        rd_valid;
    logic        rd_ready;
    logic [32:0] rd_data;

    pfs_async_fifo #(
        .DEPTH(16),
        .WIDTH(33)
    ) u_profile_fifo (
        .scan_en  (scan_en),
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

    // host outbound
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

    // chains are stitched in the layout
    assign scan_out = '0;

endmodule
