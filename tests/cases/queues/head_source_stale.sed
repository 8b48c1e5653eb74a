# expect: model source
# A head fetched from the next-pointer RAM keeps the source of the cell before it.
s/head_source\[g\] <= fetch_source;/head_source[g] <= head_source[g];/
