# expect: SOURCE_USE write flagged
s/wire write_error = bus_write && !writable;/wire write_error = bus_write \&\& !writable \&\& !in_source_use;/
