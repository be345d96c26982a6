# Deliberate faults of release 1.4, each bringing back the behaviour of release 1.3 at one port,
# which the bench must catch

# The error stop is taken when the errored block reaches the head of staging
[[fault]]
patch = "tests/faults/stop_at_head.patch"
fails = "bench"

# An errored block leaves staging before the context has taken its stop
[[fault]]
patch = "tests/faults/stop_gap.patch"
fails = "bench"

# The invalidation walk rewinds a stopped queue
[[fault]]
patch = "tests/faults/walk_rewinds_stopped.patch"
fails = "bench"

# ats_ready falls with 32 Invalidate Requests waiting
[[fault]]
patch = "tests/faults/invalidate_queue_32.patch"
fails = "bench"

# A Translation Completion's S bit is ignored
[[fault]]
patch = "tests/faults/range_ignored.patch"
fails = "bench"

# The pick rotates over the words of 32 queues
[[fault]]
patch = "tests/faults/pick_by_word.patch"
fails = "bench"

# Picks are offered while one staging block is free
[[fault]]
patch = "tests/faults/pick_one_block.patch"
fails = "bench"

# Error reports are sent while a programming drains
[[fault]]
patch = "tests/faults/report_in_drain.patch"
fails = "bench"
