# Deliberate faults of the invalidation walk's addressing, which the bench must catch

# The walk reads the words of pairs 0 to 127 for every pair
[[fault]]
patch = "tests/faults/walk_address_7_bits.patch"
fails = "bench"
