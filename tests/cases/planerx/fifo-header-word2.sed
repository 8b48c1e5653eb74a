# run: clean +scenario=traffic +seed=15
# expect: header_valid rose 6 cycles before cell_valid
s/if (fill_valid && fill_word == 4'd0)$/if (fill_valid \&\& fill_word == 4'd2)/
