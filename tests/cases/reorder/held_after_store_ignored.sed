# run: burst-2
# The record's entry two past expected forgets the cell that the event stores there.
s/bit_expected_after || (store \&\& slot == head + 7'd2);/bit_expected_after;/
