# the status request counts step as plain binary counts, so that a step can change several bits at once
/^    function automatic logic \[3:0\] gray_next(/,/^    endfunction$/s/^        return binary ^ (binary >> 1);$/        return gray + 4'd1;/
