# expect: next source
# The next departure shows the source of the line pick while a discard is waiting.
s/assign departure_next_source = discard_waiting ? discard_waiting_source : line_source;/assign departure_next_source = line_source;/
