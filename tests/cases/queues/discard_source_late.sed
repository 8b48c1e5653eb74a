# expect: model source
# A discard that enters an empty discard queue takes the result source of the cycle before.
s/discard_head <= discard_left == 6'd0 ? {result_source, discard_class, discard_pointer} :/discard_head <= discard_left == 6'd0 ? {append_source, discard_class, discard_pointer} :/
