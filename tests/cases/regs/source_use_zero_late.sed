# expect: source use answer taken 15 cycles after the strobe
s/source_wait == 4'd12/source_wait == 4'd15/g
