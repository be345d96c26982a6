# Tools of the flow and their common options. The kit's files (LIBS_SS, TECH_LEF, SC_LEFS,
# MACRO_LEFS) and the cells that layout never places (PLACE_DONT_USE) come from flow/.

# Runs repeat at a pinned thread count, whatever the machine has.
THREADS ?= 8

# synthesis
SYNTH = gatesyn
SYNTH_NETLIST = build/dpe/synth/dpe.v
SYNTH_STAMP = synth
SYNTH_VERSION = $(shell $(SYNTH) --version)
SYNTH_RUN = env SCAN_ENABLE_FREE=0 THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
  SYNTH_DONT_USE="$(PLACE_DONT_USE)" $(SYNTH) tools/synth.tcl

# Reference for the equivalence check. The scan outputs go, because the flow rewires them.
REFERENCE_RUN = $(SYNTH) ref --top dpe $(addprefix --lib ,$(LIBS_SS)) --remove-port scan_out \
  --threads $(THREADS)

# place and route
PNR = laypnr -exit
PNR_HOOK_TCL =
PNR_VERSION = $(shell laypnr --version)

# Netlist of a placed DEF, without scan outputs, for the equivalence check
EQUIV_NETLIST_RUN = env LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" $(PNR) tools/def_netlist.tcl
DROP_SCAN_OUTPUTS = tclsh tools/drop_ports.tcl

# equivalence
EQUIV = eqcheck
EQUIV_VERSION = $(shell $(EQUIV) --version)
EQUIV_JOB = tools/equiv.yaml
EQUIV_LIBS = $(LIBS_SS)
EQUIV_RUN = $(EQUIV) --config

# simulation
SIM = poppy
SIM_VERSION = $(shell $(SIM) --version)
SIM_BENCH = $(SIM) sim --seed 1 --top $(BENCH_TOP) $(addprefix -I ,$(BENCH_INC))
# last line that the bench itself printed, behind the simulator's own closing notes
SIM_BENCH_LAST = grep -v '^$(SIM): ' $(1) | tail -n 1

# Each tool's version, for the content stamps and the README
TOOL_VERSIONS = $(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)
