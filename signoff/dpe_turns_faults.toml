# Deliberate faults of release 1.5, each bringing back the behaviour of release 1.4 at one port,
# which the bench must catch

# A pick that finds the request slot or the request table full gives its turn up
[[fault]]
patch = "tests/faults/pick_gives_up.patch"
fails = "bench"

# Reads and register reads go ahead of the error reports that the context has not taken
[[fault]]
patch = "tests/faults/stop_reports_ignored.patch"
fails = "bench"
