# case: bitmap-duplicates
# The window bitmap of the event four ahead is no longer forwarded; its write-back meets the bitmap read.
s/bitmap_from_h2 <= !match_r4 \&\& pick_h1\[0\];/bitmap_from_h2 <= 1'b0 \&\& pick_h1[0];/
