# file: rtl/rx/plane_fifo.v
# run: icarus +case=short
# expect: more than the
s/^                if (count_clear_sync)$/                if (count_clear_sync || wrst)/
