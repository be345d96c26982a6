# The functional constraints with a 20 ps slew limit on the clock trees, which no tree of this
# block meets, so the clock check must fail. Run: make -f tools/checks.mk clock-check-test
source constraints/func.sdc
set_max_transition -clock_path 20 [all_clocks]
