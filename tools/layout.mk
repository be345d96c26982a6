# Options of the layout tool's own for the clock tree and routing stages (flow/cts.tcl reads
# CTS_ARGS). The tree builder spends skew on timing unless -max_skew bounds it; -max_slew is the
# slew it aims at on register clock pins, in ps. With -max_skew 30 the registers alone spread over
# 51 ps once extracted, above the 50 ps target of the clock check.
CTS_ARGS = -max_skew 20 -max_slew 60

# The second hold repair, on the global routes, mends only the ends that miss (flow/route.tcl).
ROUTE_HOLD_ARGS = -hold_missed_only

# The 1.1 GHz grade's stages source this hook after their constraints
ifneq ($(filter 1100 1100_spare,$(GRADE)),)
PNR_HOOK_TCL = tools/grade_repair.tcl
endif
