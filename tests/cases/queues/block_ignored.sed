# expect: admission hold
# args: +holds=1
# A discard leaves in a hold cycle, when admission has blocked the departure slot.
s/wire        discard_go = discard_waiting \&\& !departure_block;/wire        discard_go = discard_waiting;/
