# Deliberate fault of release 1.3, bringing back release 1.1's walk clear, which the bench must catch

# The clear is no longer masked for a bank that a fill wrote after the walk's read
[[fault]]
patch = "tests/faults/fill_guard_removed.patch"
fails = "bench"
