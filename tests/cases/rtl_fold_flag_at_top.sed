# the fold's clamp flag also set by a sum of exactly 2^31 - 1
s/assign clamped = fold2 & (wide_sum\[32\] != wide_sum\[31\]);/assign clamped = fold2 \& ((wide_sum[32] != wide_sum[31]) || wide_sum == 33'h0_7fff_ffff);/
