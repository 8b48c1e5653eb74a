# file: rtl/rx/plane_fifo.v
# run: verilator +case=long
# expect: long run: plane 0 kind 0 counted
s/count != count_last && count != 16'd0;/count != count_last \&\& count != 16'd0 \&\& count_last != 16'hFFFF;/
