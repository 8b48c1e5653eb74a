# case: four-and-five-apart
# The oldest write-back in flight is no longer forwarded; it meets the read of the event five behind.
s/^                          h1_valid \&\& h1_context == r1_context}};/                          1'b0 \&\& h1_context == r1_context}};/
