# run: clean +scenario=rxreset +seed=13
# expect: header_valid high while the reset handshake acknowledges
s/^                    header_valid <= 1'b0;$/                    header_valid <= 1'b1;/
