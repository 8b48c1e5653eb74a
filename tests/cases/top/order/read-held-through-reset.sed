# test: readreset
# expect: bank read held through a reset
/^        if (rst)$/{n;s/bank_read_enable <= 6'd0;/bank_read_enable <= bank_read_enable;/}
