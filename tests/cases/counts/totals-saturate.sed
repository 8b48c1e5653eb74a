# file: rtl/rx/plane_fifo.v
# run: verilator +case=long
# expect: long run: plane 0 kind 0 counted 65535,
s/total <= total + 16'd1;/total <= total + {15'd0, total != 16'hFFFF};/
