# Deliberate fault of release 1.5, bringing back the behaviour of release 1.4 at the request
# port, which the bench must catch

# A pick that finds the request slot or the request table full gives its turn up
[[fault]]
patch = "tests/faults/pick_gives_up.patch"
fails = "bench"
