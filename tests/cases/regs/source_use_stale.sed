# expect: SOURCE_USE single read: read
s/^    reg         read_source_1, read_source_2, read_source_3;$/&\n    reg  [11:0] source_use_data_last;\n    always @(posedge clk) source_use_data_last <= source_use_data;/
s/source_use_valid ? source_use_data : 12'd0/source_use_valid ? source_use_data_last : 12'd0/
