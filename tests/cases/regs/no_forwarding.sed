s/forward_2 ? write_data_2 :/1'b0 ? write_data_2 :/
