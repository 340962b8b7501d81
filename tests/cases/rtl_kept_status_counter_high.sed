# a status packet that srst_n finds leaving carries its counter's upper half one higher from then on, so that a
# packet that still ends whole gives a counter above any count of the epoch before the reset
/^module pfs_profile_tx ($/,/^);$/s/^    input  logic        sclear_h,$/&\n    input  logic        srst_seen_n,/
/^module pfs_profile_tx ($/,/^endmodule$/s/^        word = fifo_data\[31:0\];$/&\n        if (status_packet \&\& word_count == 13'd2 \&\& !srst_seen_n) word[15:0] = word[15:0] + 16'd1;/
/^    pfs_profile_tx u_profile_tx ($/,/^    );$/s/^        \.sclear_h      (sclear_h),$/&\n        .srst_seen_n   (srst_local_n),/
