# case: three-in-one-cycle
# An arrival of the context issued in the last cycle is issued at once.
s/wire        arrival_free = !r1_valid || arrival_unheld;/wire        arrival_free = 1'b1 || arrival_unheld;/
