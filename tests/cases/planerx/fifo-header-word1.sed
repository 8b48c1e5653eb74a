# run: clean +scenario=traffic +seed=15
# expect: word 0 of a cell landed without header_valid rising
s/if (fill_valid && fill_word == 4'd0)$/if (fill_valid \&\& fill_word == 4'd1)/
