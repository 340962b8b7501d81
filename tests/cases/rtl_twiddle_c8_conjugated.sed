# twiddle of position 5 at 8 channels conjugated, which only an 8-channel run can see
s/3'd5: row = 32'h2D41D2BF;/3'd5: row = 32'h2D412D41;/
