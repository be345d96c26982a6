# Layout settings of the 1.1 GHz speed grade (dpe-1100), read over the base revision's
#
# The grade is the RTL at a core period of 909 ps, laid out on the base revision's outline and pin
# plan by the same stage scripts.

BUILD = build/$(DESIGN)_1100
FUNC_SDC = constraints/func_1100.sdc
SYNTH_NETLIST = $(BUILD)/synth/dpe.v
