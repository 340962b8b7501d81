# bit 33 of the active third difference lost
s/^        diff3 <= pending_diff3;$/        diff3 <= pending_diff3 \& ~32'd2;/
