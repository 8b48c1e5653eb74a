# run: clean +scenario=traffic +seed=15
# expect: source or class changed while header_valid was high
s/if (fill_valid && {28'd0, fill_word} == i)/if (fill_valid \&\& ({28'd0, fill_word} == i || (fill_word == 4'd8 \&\& i == 0)))/
