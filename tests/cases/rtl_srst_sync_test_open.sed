# the sample domain's reset synchronizer gives no reset in test mode
s/^    pfs_reset_sync u_srst_sync (/    pfs_reset_sync_open u_srst_sync (/
s/^module pfs_reset_sync (/module pfs_reset_sync_open (\n    input  logic clk,\n    input  logic rst_n_in,\n    input  logic test_mode,\n    output logic rst_n_out\n);\n    logic stage;\n    pfs_reset_sync u_sync (.clk, .rst_n_in, .test_mode(1'b0), .rst_n_out(stage));\n    assign rst_n_out = test_mode ? 1'b1 : stage;\nendmodule\n\n&/
