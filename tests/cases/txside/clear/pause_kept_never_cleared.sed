# bench: tb_pause
# expect: XOFF clear not carried within 500 ns
s/^                kept <= 8'd0;$/                kept <= kept;/
