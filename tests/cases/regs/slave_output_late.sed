# expect: IO changed
s/^    reg \[2:0\] sck_sync;$/    reg [3:0] sck_sync;/
s/sck_sync <= {sck_sync\[1:0\], sck};/sck_sync <= {sck_sync[2:0], sck};/
s/wire sck_rise = sck_sync\[1\] & ~sck_sync\[2\];/wire sck_rise = sck_sync[2] \& ~sck_sync[3];/
