# test: r20
# expect: FAIL r20: the empty capped lossy class missed its reserve while F was negative
# expect: FAIL r20: the empty capped lossless class was paused or refused while F was negative
# expect: FAIL top r20 model
s/limit_next\[p\] = |quotient\[20:12\] ? 12'hFFF : quotient\[11:0\];/limit_next[p] = free_space[12] ? 12'd0 : |quotient[20:12] ? 12'hFFF : quotient[11:0];/
