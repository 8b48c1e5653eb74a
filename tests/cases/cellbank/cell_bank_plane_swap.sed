s/\.A(write_bus\[2\*72 + i\]), \.B(write_bus\[3\*72 + i\])/.A(write_bus[3*72 + i]), .B(write_bus[2*72 + i])/
