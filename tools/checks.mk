# Timer and simulator of the project's own sign-off checks (scripts/checks.mk)

ifndef PNR
include tools/tools.mk
endif

# The clock check reads the final DEF in OpenROAD, whose extraction keeps going over the layout
# faults that the router's own extraction stops at, so skew is measured on any routed layout.
CHECK_STA = openroad -no_init -exit -threads 4

# Four-state gate-level runs; the kit's cell models carry timing checks that need no annotation.
CHECK_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --top

include scripts/checks.mk
