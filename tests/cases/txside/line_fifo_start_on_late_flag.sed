# bench: tb_line
# expect: departed cell lost across a tx reset
s/wire accepted = cell_start \&\& ready_seen;/wire accepted = cell_start \&\& can_accept_cell;/
