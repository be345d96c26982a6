# Deliberate faults of release 1.1, each bringing back the 1.0 behaviour of one change in the RTL,
# which the bench must catch

# Change 1: the request fields have no reset again
[[fault]]
patch = "tests/faults/fix_reset_fields.patch"
fails = "bench"

# Change 2: every window request in flight is sent again on an invalidation
[[fault]]
patch = "tests/faults/fix_window_retry.patch"
fails = "bench"
