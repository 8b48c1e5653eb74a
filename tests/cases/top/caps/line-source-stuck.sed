# test: smoke
# expect: FAIL recorder: departure source
# expect: count below zero at a departure
# expect: FAIL smoke: source use of source
s/wire \[4:0\]  line_source = holding\[pick_class\] ? head_source\[pick_class\] : append_source;/wire [4:0]  line_source = 5'd0;/
