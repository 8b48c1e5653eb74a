# bench: tb_pins
# expect: cell sent twice
s/release_due <= position == 5'd1 \&\& sent_cell;/release_due <= position == 5'd2 \&\& sent_cell;/
