# test: r20
# expect: FAIL r20: the empty capped lossy class missed its reserve while F was negative
# expect: FAIL r20: the empty capped lossless class was paused or refused while F was negative
# expect: FAIL top r20 model
s/share_b <= {8'd0, g_a} + ({8'd0, free_positive} << shift_a\[1:0\]);/share_b <= free_a[12] ? 20'd0 : {8'd0, g_a} + ({8'd0, free_positive} << shift_a[1:0]);/
