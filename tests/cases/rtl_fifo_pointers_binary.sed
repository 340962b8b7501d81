# the profile FIFO's pointers cross as plain binary counts, so that a step can change several bits at once
/^    function automatic logic \[POINTER_BITS-1:0\] to_gray(/,/^    endfunction$/s/^        return value ^ (value >> 1);$/        return value;/
/^    function automatic logic \[POINTER_BITS-1:0\] from_gray(/,/^    endfunction$/s/^            result\[i\] = result\[i+1\] ^ value\[i\];$/            result[i] = value[i];/
