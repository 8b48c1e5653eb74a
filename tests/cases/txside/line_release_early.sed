# bench: tb_pins
# expect: cell lost
s/release_due <= position == 5'd1 \&\& sent_cell;/release_due <= position == 5'd0 \&\& frame_cell;/
