# the fold's parity leaves reset at 1, the phase that the register without its reset takes after a reset of odd length
/^    \/\/ parity$/,/^    end$/s/parity <= 1'b0;/parity <= 1'b1;/
