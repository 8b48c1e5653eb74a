# run: clean +scenario=traffic +seed=15
# expect: still high after the take
/^        if (cell_valid && cell_taken) begin$/,/^        end$/s/header_valid <= 1'b0;/header_valid <= header_valid;/
