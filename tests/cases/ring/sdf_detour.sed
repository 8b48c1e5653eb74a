# expect: plane 3: SCLK lag 1.875 ns is not the fine step nearest to the required 2.190 ns
/plane3_clock\.edge_sync\/ECLKI /s/([0-9:]*) ([0-9:]*)/(2340:2340:2340) (2340:2340:2340)/
