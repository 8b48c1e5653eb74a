# expect: clocks.tx_edge_sync_copy: edge clock not in the plan
s/^\( *\)"clocks\.tx_edge_sync": {/\1"clocks.tx_edge_sync_copy": {/
