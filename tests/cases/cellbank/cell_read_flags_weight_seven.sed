# A syndrome of weight 7 counts as corrected. It needs three or more bit
# errors, so only the comparison over all 256 syndromes sees it.
s/syndrome_flags\[0\] = weight_one || weight_three || listed;/syndrome_flags[0] = weight_one || weight_three || listed || (low[4] \&\& high[3]) || (low[3] \&\& syndrome[7:4] == 4'hF);/
