# expect: DRR quantum
# A newly chosen class gets its whole quantum as deficit, one cell too many.
s/next_deficit = quantum\[8\*c +: 8\] - 8'd1;/next_deficit = quantum[8*c +: 8];/
