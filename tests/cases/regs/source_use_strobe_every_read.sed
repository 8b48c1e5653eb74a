# expect: source use strobe without a read of SOURCE_USE
s/source_use_read <= !rst && bus_read && in_source_use;/source_use_read <= !rst \&\& bus_read;/
