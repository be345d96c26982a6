# Functional mode of the 1.1 GHz speed grade, in ps and fF
# The base revision's constraints at a core period of 909 ps. Port budgets stay in ps, so the
# share of the cycle left inside the block shrinks by the 91 ps.

set ::core_period 909
source constraints/func.sdc
