# no copy of the register file when a reset of the sclk domain ends
/^        end else if (sclear_h) begin$/{N;/copy_pending <= 1'b1;/d}
