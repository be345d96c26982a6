# The project's own sign-off checks on the final layout and netlist, each failing on a miss

ifndef DESIGN
include flow/flow.mk
endif

PYTHON_EXE ?= /opt/eda/bin/python
CHECKS = $(BUILD)/checks
FINAL_DEF = $(BUILD)/final/$(DESIGN).def
FINAL_NETLIST = $(BUILD)/final/$(DESIGN).v
OWN_TARGETS = scripts/targets.toml
EXTRACTION_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
SRAM_MODELS = sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v

# Resets held for their minimum length, 16 ring_clk cycles (the plan, Resets)
RESET_MIN_NS = 64
RESET_RUN_NS = 400
CORE_PERIOD_NS ?= 1.0

.PHONY: own-checks own-checks-eco own-checks-test clock-check vt-share scan-shift reset-x latency floorplan-final \
  clock-check-test vt-share-test scan-shift-test reset-x-test latency-test eco-count eco-count-test

own-checks: clock-check vt-share scan-shift reset-x latency floorplan-final

# Clock trees, one session for each mode and corner
CHECK_MODES = func shift
CHECK_CORNERS = SS TT FF
CHECK_FUNC_SDC ?= constraints/func.sdc
mode_sdc = $(if $(filter func,$(1)),$(CHECK_FUNC_SDC),constraints/$(1).sdc)
open_gates_shift = test_mode scan_en
CLOCK_REPORTS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/clock_$(mode)_$(corner).tsv))
CHECK_SPEF = $(CHECKS)/$(DESIGN).spef

# One extraction of the final layout, which the kit's single rule set gives every corner
$(CHECK_SPEF): $(FINAL_DEF) scripts/extract.tcl scripts/check_common.tcl
	@mkdir -p $(@D)
	@echo "clock-check: extraction, log in $(CHECKS)/extract.log"
	@env CHECK_LAYOUT=$(FINAL_DEF) CHECK_SPEF=$@.new EXTRACTION_RULES=$(EXTRACTION_RULES) \
	  $(CHECK_STA) scripts/extract.tcl > $(CHECKS)/extract.log 2>&1 || { tail -n 5 $(CHECKS)/extract.log; exit 1; }
	@mv $@.new $@

define clock_report
$(CHECKS)/clock_$(1)_$(2).tsv: $(FINAL_DEF) $(CHECK_SPEF) $(call sdc_files,$(call mode_sdc,$(1))) scripts/clock_tree.tcl scripts/check_common.tcl
	@mkdir -p $$(@D)
	@echo "clock-check: $(1) $(2), log in $(CHECKS)/clock_$(1)_$(2).log"
	@env CHECK_LAYOUT=$(FINAL_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_LIBS="$(LIBS_$(2))" CHECK_SDC=$(call mode_sdc,$(1)) \
	  CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_OPEN_GATES="$(open_gates_$(1))" CHECK_REPORT=$$@.new \
	  $(CHECK_STA) scripts/clock_tree.tcl > $(CHECKS)/clock_$(1)_$(2).log 2>&1 \
	  || { tail -n 5 $(CHECKS)/clock_$(1)_$(2).log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call clock_report,$(mode),$(corner)))))

clock-check: $(CLOCK_REPORTS) scripts/clock_check.py $(OWN_TARGETS)
	python3 scripts/clock_check.py --targets $(OWN_TARGETS) --clock clk --clock ring_clk $(CLOCK_REPORTS)

# Threshold mix
vt-share: $(FINAL_DEF)
	python3 scripts/vt_share.py --def $(FINAL_DEF) --lef $(SC_LEFS) $(MACRO_LEFS) --targets $(OWN_TARGETS)

# Latency bounds from the testbench runs of the last sign-off
BENCH_LOGS ?= build/signoff/bench
latency: scripts/latency_check.py $(OWN_TARGETS)
	python3 scripts/latency_check.py --targets $(OWN_TARGETS) $(BENCH_LOGS)

# Utilization against the free area, keep-outs, pins, layers and chains of the final layout
FLOORPLAN_REVISION ?= base
floorplan-final: $(FINAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --revision $(FLOORPLAN_REVISION) $(FINAL_DEF)

# Scan shift through every chain of the final netlist
scan-shift: $(FINAL_NETLIST)
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --top $(DESIGN) --platform $(PLATFORM_DIR) \
	  --models $(SRAM_MODELS) --clock clk --clock ring_clk --out $(CHECKS)/scan_shift
	$(CHECK_SIM) scan_shift_tb -f $(CHECKS)/scan_shift/files.f > $(CHECKS)/scan_shift/sim.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/scan_shift/sim.log; exit 1; }
	tail -n 17 $(CHECKS)/scan_shift/sim.log
	[ "$$(tail -n 1 $(CHECKS)/scan_shift/sim.log)" = "SCAN SHIFT PASS" ]

# Control outputs after both resets, four states. The request fields that reset to 0 join them.
RESET_X_ALSO ?= req_kind|req_tag|invc_itag
reset-x: $(FINAL_NETLIST)
	python3 scripts/reset_x.py --netlist $(FINAL_NETLIST) --top $(DESIGN) --platform $(PLATFORM_DIR) \
	  --models $(SRAM_MODELS) --clock clk=$(CORE_PERIOD_NS) --clock ring_clk=4.0 --reset rst_n --reset ring_rst_n \
	  --reset-ns $(RESET_MIN_NS) --run-ns $(RESET_RUN_NS) --also '$(RESET_X_ALSO)' --out $(CHECKS)/reset_x
	$(CHECK_SIM) reset_x_tb -f $(CHECKS)/reset_x/files.f > $(CHECKS)/reset_x/sim.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/reset_x/sim.log; exit 1; }
	tail -n 2 $(CHECKS)/reset_x/sim.log
	[ "$$(tail -n 1 $(CHECKS)/reset_x/sim.log)" = "RESET X PASS" ]

# Instances that the ECO adds, moves or resizes against the base layout
ECO_DEF = $(ECO_BUILD)/final/$(DESIGN).def
eco-count: $(FINAL_DEF) $(ECO_DEF)
	python3 scripts/eco_count.py --base $(FINAL_DEF) --eco $(ECO_DEF) --lef $(SC_LEFS) $(MACRO_LEFS) \
	  --targets $(OWN_TARGETS)

# The own checks again on the ECO revision's layout and netlist, with its instance count
BENCH_LOGS_ECO ?= build/signoff_eco/bench
own-checks-eco: eco-count
	$(MAKE) -k own-checks FINAL_DEF=$(ECO_DEF) FINAL_NETLIST=$(ECO_BUILD)/final/$(DESIGN).v \
	  CHECKS=$(ECO_BUILD)/checks FLOORPLAN_REVISION=eco BENCH_LOGS=$(BENCH_LOGS_ECO)

# Each check once on a bad input of tests/cases, where it must fail
own-checks-test: clock-check-test vt-share-test scan-shift-test reset-x-test latency-test eco-count-test

clock-check-test: $(FINAL_DEF) $(CHECK_SPEF)
	@mkdir -p $(CHECKS)/bad
	@env CHECK_LAYOUT=$(FINAL_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_LIBS="$(LIBS_SS)" CHECK_SDC=tests/cases/clock_slew_tight.sdc \
	  CHECK_MODE=func CHECK_CORNER=SS CHECK_REPORT=$(CHECKS)/bad/clock_slew_tight.tsv \
	  $(CHECK_STA) scripts/clock_tree.tcl > $(CHECKS)/bad/clock_slew_tight.log 2>&1
	! python3 scripts/clock_check.py --targets $(OWN_TARGETS) --clock clk --clock ring_clk \
	  $(CHECKS)/bad/clock_slew_tight.tsv > $(CHECKS)/bad/clock_slew_tight.txt
	cat $(CHECKS)/bad/clock_slew_tight.txt
	grep -q 'clock-tree pins of clk over the 20 ps slew limit' $(CHECKS)/bad/clock_slew_tight.txt
	@echo "clock-check-test: the check failed, as it must"

vt-share-test:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/vt_share.py --def tests/cases/vt_slvt_heavy.def --lef $(SC_LEFS) $(MACRO_LEFS) \
	  --targets $(OWN_TARGETS) > $(CHECKS)/bad/vt_share.txt
	cat $(CHECKS)/bad/vt_share.txt
	grep -q 'SLVT 66.7 % of 3 cells, limit 28 %: FAIL' $(CHECKS)/bad/vt_share.txt
	@echo "vt-share-test: the check failed, as it must"

eco-count-test:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/eco_count.py --base tests/cases/eco_count_base.def --eco tests/cases/eco_count_over.def \
	  --lef $(SC_LEFS) $(MACRO_LEFS) --targets $(OWN_TARGETS) > $(CHECKS)/bad/eco_count.txt
	cat $(CHECKS)/bad/eco_count.txt
	grep -q '2001 instances added, moved or resized, limit 2000; .*FAIL' $(CHECKS)/bad/eco_count.txt
	@echo "eco-count-test: the check failed, as it must"

scan-shift-test:
	python3 scripts/scan_shift.py --netlist tests/cases/scan_stuck_enable.v --top scan_stuck_enable \
	  --platform $(PLATFORM_DIR) --clock clk --clock ring_clk --out $(CHECKS)/bad/scan_shift
	! $(CHECK_SIM) scan_shift_tb -f $(CHECKS)/bad/scan_shift/files.f > $(CHECKS)/bad/scan_shift/sim.log 2>&1
	grep -E '^chain|SCAN SHIFT' $(CHECKS)/bad/scan_shift/sim.log
	grep -q '^chain 1: 3 flops, not inverting, 19 bits compared, [1-9][0-9]* wrong' $(CHECKS)/bad/scan_shift/sim.log
	@echo "scan-shift-test: the check failed, as it must"

latency-test:
	! python3 scripts/latency_check.py --targets $(OWN_TARGETS) tests/cases/latency_over.txt
	@echo "latency-test: the check failed, as it must"

reset-x-test:
	python3 scripts/reset_x.py --netlist tests/cases/reset_valid_unreset.v --top reset_valid_unreset \
	  --platform $(PLATFORM_DIR) --clock clk=1.0 --clock ring_clk=4.0 --reset rst_n --reset ring_rst_n \
	  --reset-ns $(RESET_MIN_NS) --run-ns $(RESET_RUN_NS) --out $(CHECKS)/bad/reset_x
	! $(CHECK_SIM) reset_x_tb -f $(CHECKS)/bad/reset_x/files.f > $(CHECKS)/bad/reset_x/sim.log 2>&1
	tail -n 4 $(CHECKS)/bad/reset_x/sim.log
	grep -q 'out_valid is x' $(CHECKS)/bad/reset_x/sim.log
	@echo "reset-x-test: the check failed, as it must"

# Worst setup path of each class at the slow corner, for the run records (not a check)
.PHONY: path-classes
path-classes: $(FINAL_DEF) $(CHECK_SPEF) scripts/path_classes.tcl
	@env CHECK_LAYOUT=$(FINAL_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_LIBS="$(LIBS_SS)" CHECK_SDC=$(CHECK_FUNC_SDC) \
	  CHECK_CORNER=SS CHECK_REPORT=$(CHECKS)/path_classes.txt \
	  $(CHECK_STA) scripts/path_classes.tcl > $(CHECKS)/path_classes.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/path_classes.log; exit 1; }
	@cat $(CHECKS)/path_classes.txt
