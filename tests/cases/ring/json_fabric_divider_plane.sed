# expect: plane0_clock.edge_sync: edge clock routed through fabric
s/G_JPCLKT70/G_JULQECLKCIB0/g
