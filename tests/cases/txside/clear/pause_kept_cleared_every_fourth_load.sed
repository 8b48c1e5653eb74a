# bench: tb_pause
# expect: an XOFF clear held long enough never reached a frame
s/^    reg \[7:0\]  kept;$/    reg [7:0]  kept;\n    reg [1:0]  loads = 2'd0;\n    always @(posedge clk) if (position == 4'd0) loads <= loads + 2'd1;/
s/^                kept <= 8'd0;$/                kept <= loads == 2'd3 ? 8'd0 : carried;/
