# run: long +scenario=corereset +seed=14
# expect: header_valid high after a core reset edge
/^        if (rst) begin$/,/^        end$/s/header_valid <= 1'b0;/header_valid <= header_valid;/
