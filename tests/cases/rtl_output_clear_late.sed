# the outbound side (the profile FIFO's read side and the transmitter) takes the sample clear one hclk
# cycle late, so that a packet may start at the third hclk edge after srst_n falls and then be cut
/^    pfs_async_fifo #($/i\
    logic sclear_h_late;\
    always_ff @(posedge hclk) sclear_h_late <= sclear_h;\

/^    ) u_profile_fifo ($/,/^    );$/s/^        \.rd_clear (sclear_h),$/        .rd_clear (sclear_h_late),/
/^    pfs_profile_tx u_profile_tx ($/,/^    );$/s/^        \.sclear_h      (sclear_h),$/        .sclear_h      (sclear_h_late),/
