# zero pair count without its saturation, so it wraps after 2^32 - 1
s/end else if (zero_pair && !(&zero_count)) begin/end else if (zero_pair) begin/
