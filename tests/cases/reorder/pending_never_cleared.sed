# run: mixed-1
# A pending event leaves the pending bit set, so the context is never queued again.
s/(pending_in \&\& !event_pending)/pending_in/g
