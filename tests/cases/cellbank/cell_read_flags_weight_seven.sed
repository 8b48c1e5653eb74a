# A syndrome of weight 7 counts as corrected. It needs three or more bit
# errors, so only the comparison over all 256 syndromes sees it.
s/syndrome_flags\[0\] = weight == 4'd1 || weight == 4'd3 ||/syndrome_flags[0] = weight == 4'd1 || weight == 4'd3 || weight == 4'd7 ||/
