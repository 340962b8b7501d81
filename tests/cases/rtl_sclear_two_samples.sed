# the host side takes the sample domain's reset only when it is seen at two hclk edges in a row
s/^    pfs_sync u_sclear_sync (/    logic sclear_sampled;\n    logic sclear_before;\n    always_ff @(posedge hclk) sclear_before <= sclear_sampled;\n    assign sclear_h = sclear_sampled \&\& sclear_before;\n\n&/
s/^        \.sync_out(sclear_h)/        .sync_out(sclear_sampled)/
