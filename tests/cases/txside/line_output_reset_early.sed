# bench: tb_pins
# expect: cell lost
s/\.RST(stopping\[2\]),/.RST(stopping[1]),/
