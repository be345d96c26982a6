# The 1.1 GHz speed grade, revision dpe-1100
#
# The RTL is synthesized at the grade's period and laid out by the stage scripts of the base, with
# flow/settings_1100.mk read over the base settings. Every stage runs in a make of its own with
# GRADE=1100, so that the stage hashes see one set of settings.

GRADE_BUILD = build/$(DESIGN)_1100
GRADE_SDC = constraints/func_1100.sdc
GRADE_SYNTH_DIR = $(GRADE_BUILD)/synth
GRADE_STAMPS = $(GRADE_BUILD)/stamps
$(shell mkdir -p $(GRADE_STAMPS))
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1100

.PHONY: synth-1100 place-1100 route-1100 final-1100 signoff-1100 own-checks-1100 views-1100 picture-1100

# synthesis at the grade's period
ifeq ($(GRADE),1100)
$(GRADE_SYNTH_DIR)/dpe.v: $(GRADE_STAMPS)/synth.done

$(GRADE_STAMPS)/synth: $(RTL_FILES) $(call sdc_files,$(GRADE_SDC)) tools/synth.tcl tools/tools.mk FORCE
	$(call content_stamp,$(SYNTH_RUN) $(SYNTH_VERSION))

$(GRADE_STAMPS)/synth.done: $(GRADE_STAMPS)/synth
	$(call synth_run,$(GRADE_SYNTH_DIR),$(RTL_FILES),$(GRADE_SDC))
	touch $@
endif

synth-1100:
	$(GRADE_MAKE) $(GRADE_STAMPS)/synth.done

place-1100:
	$(GRADE_MAKE) place

route-1100:
	$(GRADE_MAKE) route

final-1100:
	$(GRADE_MAKE) final

# The grade alone: its layout, its sign-off at THREADS, its proof and own checks at the grade's
# period and targets
signoff-1100: final-1100 bench-source
	status=0; $(MAKE) signoff-run-1100 || status=1; $(MAKE) signoff-checks-1100 || status=1; exit $$status

own-checks-1100:
	$(GRADE_MAKE) -k own-checks OWN_TARGETS=scripts/targets_1100.toml CHECK_FUNC_SDC=$(GRADE_SDC) CORE_PERIOD_NS=0.909 \
	  BENCH_LOGS=$(GRADE_SIGNOFF_DIR)/bench

views-1100:
	$(GRADE_MAKE) view-files VIEW_FUNC_SDC=$(GRADE_SDC)

# A small picture of the grade's routed layout, for the run records
picture-1100:
	$(GRADE_MAKE) layout-picture LAYOUT_PICTURE=runs/layout_routed_1100.png
