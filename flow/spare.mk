# The 1.1 GHz grade laid out with spare cells, revision dpe-1100-spare
#
# The grade's synthesis goes through the stage scripts of the base, with flow/settings_1100_spare.mk
# read over the base settings, which adds the spares stage between scan and placement. Every stage
# runs in a make of its own with GRADE=1100_spare, so that the stage hashes see one set of settings.
# The targets below that need the revision's settings call that make, inside which they do the work.

# Names here start with SPARES_, because the spares stage hashes and exports every SPARE_ variable.
SPARES_SIGNOFF_DIR = build/signoff_1100_spare
SPARES_BENCH_LOGS ?= $(SPARES_SIGNOFF_DIR)/bench
SPARES_MAKE = $(MAKE) --no-print-directory GRADE=1100_spare

.PHONY: place-1100-spare route-1100-spare final-1100-spare own-checks-1100-spare views-1100-spare \
  picture-1100-spare spare-report spare-report-test spare-check-test scan-spare-test

place-1100-spare: synth-1100
	$(SPARES_MAKE) place

route-1100-spare: synth-1100
	$(SPARES_MAKE) route

final-1100-spare: synth-1100
	$(SPARES_MAKE) final

# The grade's own checks at its period and targets, and the fabric report
own-checks-1100-spare:
	$(SPARES_MAKE) -k own-checks spare-report OWN_TARGETS=scripts/targets_1100.toml CHECK_FUNC_SDC=$(GRADE_SDC) \
	  CORE_PERIOD_NS=0.909 BENCH_LOGS=$(SPARES_BENCH_LOGS)

views-1100-spare:
	$(SPARES_MAKE) view-files VIEW_FUNC_SDC=$(GRADE_SDC)

picture-1100-spare:
	$(SPARES_MAKE) layout-picture LAYOUT_PICTURE=runs/layout_routed_1100_spare.png

ifdef SPARE_CELLS
SPARES_REPORT = python3 scripts/spare_report.py --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells '$(SPARE_CELLS)' \
  --groups $(SPARE_GROUPS) --core-margin $(FP_CORE_MARGIN) --halo $(FP_MACRO_HALO)

# Groups and cells by type, reach from the rows and utilization of the final layout
spare-report: $(FINAL_DEF) scripts/spare_report.py
	@mkdir -p $(CHECKS)
	$(SPARES_REPORT) --def $(FINAL_DEF) | tee $(CHECKS)/spare_report.txt

# The fabric report on the final DEF without group 05
spare-report-test: $(FINAL_DEF)
	@mkdir -p $(CHECKS)/bad
	python3 tests/cases/spare_drop_group.py --input $(FINAL_DEF) --output $(CHECKS)/bad/spare_drop_group.def --group 5
	! $(SPARES_REPORT) --def $(CHECKS)/bad/spare_drop_group.def > $(CHECKS)/bad/spare_report.txt
	grep -E '^(groups|FAIL)' $(CHECKS)/bad/spare_report.txt
	grep -q "^FAIL  groups $$(( $(SPARE_GROUPS) - 1 )), settings $(SPARE_GROUPS)$$" $(CHECKS)/bad/spare_report.txt
	@echo "spare-report-test: the report failed, as it must"

# One spare flop of the final layout put on the core clock and scan enable, off every chain: the
# floorplan and scan-shift checks must count it as a live flop off the chains, and the check of
# the spares against their stage must see it rewired.
SPARES_SCAN_BAD = $(CHECKS)/bad/scan_live_spare
scan-spare-test: $(FINAL_DEF) $(FINAL_NETLIST)
	@mkdir -p $(CHECKS)/bad
	python3 tests/cases/scan_live_spare.py --input $(FINAL_DEF) --output $(SPARES_SCAN_BAD).def
	python3 tests/cases/scan_live_spare.py --input $(FINAL_NETLIST) --output $(SPARES_SCAN_BAD).v
	! $(PYTHON) scripts/check_floorplan.py $(SPARES_SCAN_BAD).def > $(SPARES_SCAN_BAD)_floorplan.txt
	grep 'scan chains' $(SPARES_SCAN_BAD)_floorplan.txt
	grep -q '^FAIL  scan chains    1 scan flops in no chain, e.g. spare_g00_sdfhx1_0' $(SPARES_SCAN_BAD)_floorplan.txt
	! python3 scripts/scan_shift.py --netlist $(SPARES_SCAN_BAD).v --top $(DESIGN) --platform $(PLATFORM_DIR) \
	  --clock clk --clock ring_clk --out $(SPARES_SCAN_BAD)_shift > $(SPARES_SCAN_BAD)_shift.txt 2>&1
	tail -n 2 $(SPARES_SCAN_BAD)_shift.txt
	grep -q '1 scan flops are on no chain, e.g. spare_g00_sdfhx1_0' $(SPARES_SCAN_BAD)_shift.txt
	@echo "scan-spare-test: both scan checks failed, as they must"

spare-check-test: scan-spare-test
	! python3 scripts/spare_check.py --before $(BUILD)/spares/$(DESIGN).def --after $(SPARES_SCAN_BAD).def \
	  > $(SPARES_SCAN_BAD)_kept.txt
	cat $(SPARES_SCAN_BAD)_kept.txt
	grep -q '^FAIL  spare_g00_sdfhx1_0/CLK was on spare_g00_lo, is on clk' $(SPARES_SCAN_BAD)_kept.txt
	@echo "spare-check-test: the check failed, as it must"
else
spare-report spare-report-test scan-spare-test spare-check-test:
	$(SPARES_MAKE) $@
endif
