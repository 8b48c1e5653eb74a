s/\.C(output_index\[3\]), \.D(output_active)/.C(output_index[3]), .D(1'b1)/
