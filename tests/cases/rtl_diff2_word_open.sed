# the word of DIFF2[31:16] written by every register write except its own
s/\.enable   (register_write && address == i),/.enable   (register_write \&\& (i == 9 ? address != i : address == i)),/
