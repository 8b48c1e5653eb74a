# file: rtl/core/plane_counts.v
# run: icarus +case=short
# expect: plane 1 counts increment
s/(kind == 4) ? 16'd14 : 16'd15;/16'd15;/
