# the gate of each macro's clk0 always open
s/^        \.enable   (~select_n),/        .enable   (1'b1),/
