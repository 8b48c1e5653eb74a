# run: burst-2
# Of two written-back results of one context, the older one is forwarded as well as the newer.
s/pick_h2 <= {4{!(r4_valid \&\& r4_context == r1_context) \&\& /pick_h2 <= {4{/
