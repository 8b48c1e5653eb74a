# run: burst-2
# The record's entry two past expected forgets the cell that the event stores there.
s/held_after = bit_expected_after || (store \&\& slot == head + 7'd2);/held_after = bit_expected_after;/
