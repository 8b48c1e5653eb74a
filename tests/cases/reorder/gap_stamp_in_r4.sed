# case: gap-wait
# The gap timer is stamped with now in R4, so the issue wait of the event that opens the gap is lost.
s/gap_stamped ? gap_stamp : gap_start_in/gap_stamped ? now : gap_start_in/
