s/wire \[1:0\]  select = stage_plane\[2\*k +: 2\];/wire [1:0]  select = stage_plane[2*(k + (k == 5)) +: 2];/
s/wire \[8:0\]  write_at = stage_address\[9\*k +: 9\];/wire [8:0]  write_at = stage_address[9*(k + (k == 5)) +: 9];/
s/\.CEA(stage_valid\[k\])/.CEA(stage_valid[k + (k == 5)])/
