# case: interleaved
# The event two ahead is no longer forwarded into R3.
s/forward_copy <= {4{r2_valid \&\& match_r4}};/forward_copy <= {4{1'b0 \&\& match_r4}};/
