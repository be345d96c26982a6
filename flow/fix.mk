# Release 1.1: a functional ECO on both routed revisions
#
# The Makefile no longer includes this file, since the RTL now holds the change. make fix runs
# it at commit aed2088.
#
# The RTL and bench changes are patches in eco/, applied to a copy of rtl/, tb/ and sim/. The
# patched RTL is synthesized as the 1.0 RTL is, and a script copies the logic that changed onto
# each routed revision, which is then placed, routed and repaired where it changed.

# settings
# Each revision starts from its routed 1.0 database and writes its own final stage.
FIX_BUILD = $(BUILD)_fix
FIX_ECO_BUILD = $(ECO_BUILD)_fix
# The RTL ties the scan outputs low; only the routed netlist drives them.
FIX_IGNORE_PORTS = scan_out
# The same repair targets as the I/O ECO, at its pinned thread count
FIX_SETUP_MARGIN = $(ECO_SETUP_MARGIN)
FIX_HOLD_MARGIN = $(ECO_HOLD_MARGIN)
FIX_THREADS = 4
# Nets of more pins than this don't pull a new cell towards them
FIX_PLACE_NET_PINS = 8

FIX_SOURCE = build/fix/src
# Release 1.3's patches in eco/ go only to its own copy (flow/metal.mk).
FIX_PATCHES = eco/fix_bench.patch eco/fix_rtl.patch
FIX_COPIED = $(sort $(wildcard rtl/*.v tb/* sim/*.v))
FIX_RTL_FILES = $(addprefix $(FIX_SOURCE)/,$(RTL_FILES))
FIX_SYNTH_DIR = build/fix/synth
FIX_SYNTH_NETLIST = $(FIX_SYNTH_DIR)/dpe.v
FIX_STAMPS = build/fix/stamps
$(shell mkdir -p $(FIX_STAMPS))
export $(filter FIX_%,$(.VARIABLES))

.PHONY: fix fix-source fix-synth fix-base fix-eco

fix: fix-base fix-eco
fix-source: $(FIX_STAMPS)/source.done
fix-synth: $(FIX_STAMPS)/synth.done

$(FIX_RTL_FILES): $(FIX_STAMPS)/source.done

$(FIX_STAMPS)/source: $(FIX_COPIED) $(FIX_PATCHES) FORCE
	$(call content_stamp,$(FIX_PATCHES))

# A patched copy of rtl/, tb/ and sim/: $(1) folder, $(2) patches in order
define patched_source
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r rtl tb sim $(1).new/
	@for patch in $(2); do \
	  echo "source: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(1).new < $$patch || exit 1; \
	done
	mkdir -p $(1)
	rsync -rc --delete $(1).new/ $(1)/
	rm -rf $(1).new
endef

$(FIX_STAMPS)/source.done: $(FIX_STAMPS)/source
	$(call patched_source,$(FIX_SOURCE),$(FIX_PATCHES))
	touch $@

# synthesis of the patched RTL, as make synth does for the frozen RTL
$(FIX_SYNTH_NETLIST): $(FIX_STAMPS)/synth.done

$(FIX_STAMPS)/synth: $(FIX_STAMPS)/source.done $(FIX_RTL_FILES) $(call sdc_files,$(SYNTH_SDC)) tools/synth.tcl tools/tools.mk FORCE
	$(call content_stamp,$(SYNTH_RUN) $(SYNTH_VERSION))

$(FIX_STAMPS)/synth.done: $(FIX_STAMPS)/synth
	$(call synth_run,$(FIX_SYNTH_DIR),$(FIX_RTL_FILES))
	touch $@

# One revision: $(1) name, $(2) folder of the revision, $(3) final folder of the routed start
define fix_revision
fix-$(1): $(2)/final/$(DESIGN).def $(2)/final/$(DESIGN).gds $(2)/final/$(DESIGN).png

$$(eval $$(call folder_hash,$(2)/patch,flow/fix_patch.py $(3)/$(DESIGN).v $(FIX_SYNTH_NETLIST), \
  LIBS_SS FIX_IGNORE_PORTS,inputs))
$(2)/patch/edits.tcl: $(2)/patch/inputs.sha256
	@echo "fix $(1): patch, report in $$(@D)/patch.rpt"
	@python3 flow/fix_patch.py --routed $(3)/$(DESIGN).v --new $(FIX_SYNTH_NETLIST) --liberty $(LIBS_SS) \
	  --top $(DESIGN) --ignore-ports $(FIX_IGNORE_PORTS) --tcl $$@.new --report $$(@D)/patch.rpt
	@mv $$@.new $$@

$$(eval $$(call folder_hash,$(2)/final,flow/fix.tcl $(FLOW_SCRIPTS) $(3)/$(DESIGN).odb $(2)/patch/edits.tcl $(FUNC_SDC_FILES), \
  $(filter-out FLOW_THREADS,$(COMMON_VARS)) LIBS_FF EXTRACTION_RULES PLACE_DONT_USE SCAN_ENABLE CTS_WIRE_LAYER FUNC_SDC \
  ROUTE_HOLD_ARGS $(filter-out ROUTE_THREADS,$(filter ROUTE_% FIX_%,$(.VARIABLES))),inputs))
$(2)/final/$(DESIGN).def: $(2)/final/inputs.sha256
	@echo "fix $(1): running, log in $$(@D)/fix.log"
	@start=$$$$(date +%s); status=0; \
	env FIX_START=$(3)/$(DESIGN).odb FIX_FINAL=$$(@D) FIX_EDITS=$(2)/patch/edits.tcl \
	  $(PNR) flow/fix.tcl > $$(@D)/fix.log 2>&1 || status=$$$$?; \
	echo "fix $(1): $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" | tee -a $$(@D)/fix.log; \
	exit $$$$status

$$(eval $$(call folder_hash,$(2)/final,flow/gds_merge.py $(2)/final/$(DESIGN).def, \
  TECH_LEF SC_LEFS MACRO_LEFS SC_GDS GDS_ALLOW_EMPTY KLAYOUT_TECH PYTHON_EXE,gds))
$(2)/final/$(DESIGN).gds: $(2)/final/gds.sha256
	@echo "fix $(1): GDS, log in $$(@D)/gds.log"
	@$(PYTHON_EXE) flow/gds_merge.py --def $(2)/final/$(DESIGN).def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $$@ > $$(@D)/gds.log 2>&1 || { tail -n 20 $$(@D)/gds.log; exit 1; }

$$(eval $$(call folder_hash,$(2)/final,flow/picture.tcl $(2)/final/$(DESIGN).def, TECH_LEF SC_LEFS MACRO_LEFS,picture))
$(2)/final/$(DESIGN).png: $(2)/final/picture.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$(abspath $(2)/final/$(DESIGN).def) PICTURE_PNG=$$(abspath $$@) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $$(@D)/picture.log 2>&1
endef

$(eval $(call fix_revision,base,$(FIX_BUILD),$(BUILD)/final))
$(eval $(call fix_revision,eco,$(FIX_ECO_BUILD),$(ECO_BUILD)/final))

# A small picture of the base revision's functional ECO, for the run record
.PHONY: fix-picture
fix-picture: $(FIX_BUILD)/final/$(DESIGN).def
	$(MAKE) --no-print-directory layout-picture LAYOUT_PICTURE_FINAL=$(FIX_BUILD)/final LAYOUT_PICTURE=runs/layout_routed_fix.png

# The routed starts, written with their DEFs
$(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).def ;
$(ECO_FINAL)/$(DESIGN).odb $(ECO_FINAL)/$(DESIGN).v: $(ECO_FINAL)/$(DESIGN).def ;

# The own checks on the two layouts of the functional ECO (release 1.1), with its instance count
# against each routed start. The request fields that 1.1 resets join the four-state check.
FIX_RESET_OUTPUTS = req_kind|req_tag|invc_itag
BENCH_LOGS_FIX ?= build/signoff_fix/bench
BENCH_LOGS_ECO_FIX ?= build/signoff_eco_fix/bench
.PHONY: own-checks-fix own-checks-eco-fix fix-count eco-fix-count fix-frozen

fix-count: $(FINAL_DEF) $(FIX_BUILD)/final/$(DESIGN).def
	python3 scripts/eco_count.py --base $(FINAL_DEF) --eco $(FIX_BUILD)/final/$(DESIGN).def \
	  --lef $(SC_LEFS) $(MACRO_LEFS) --targets $(OWN_TARGETS)

eco-fix-count: $(ECO_DEF) $(FIX_ECO_BUILD)/final/$(DESIGN).def
	python3 scripts/eco_count.py --base $(ECO_DEF) --eco $(FIX_ECO_BUILD)/final/$(DESIGN).def \
	  --lef $(SC_LEFS) $(MACRO_LEFS) --targets $(OWN_TARGETS)

own-checks-fix: fix-count
	$(MAKE) -k own-checks FINAL_DEF=$(FIX_BUILD)/final/$(DESIGN).def FINAL_NETLIST=$(FIX_BUILD)/final/$(DESIGN).v \
	  CHECKS=$(FIX_BUILD)/checks FLOORPLAN_REVISION=base BENCH_LOGS=$(BENCH_LOGS_FIX) RESET_X_ALSO='$(FIX_RESET_OUTPUTS)'

own-checks-eco-fix: eco-fix-count
	$(MAKE) -k own-checks FINAL_DEF=$(FIX_ECO_BUILD)/final/$(DESIGN).def \
	  FINAL_NETLIST=$(FIX_ECO_BUILD)/final/$(DESIGN).v CHECKS=$(FIX_ECO_BUILD)/checks FLOORPLAN_REVISION=eco \
	  BENCH_LOGS=$(BENCH_LOGS_ECO_FIX) RESET_X_ALSO='$(FIX_RESET_OUTPUTS)'

# The [frozen] tables of both configurations, from the cells that the ECO removed or moved
FIX_FROZEN_REASON = the functional ECO removes the cells whose logic it replaced, and legalizes the cells that it adds and resizes
fix-frozen: $(FINAL_DEF) $(ECO_DEF) $(FIX_BUILD)/final/$(DESIGN).def $(FIX_ECO_BUILD)/final/$(DESIGN).def
	python3 scripts/frozen_except.py --start $(FINAL_DEF) --final $(FIX_BUILD)/final/$(DESIGN).def \
	  --lef $(SC_LEFS) $(MACRO_LEFS) --reason '$(FIX_FROZEN_REASON)' --out signoff/dpe_fix_frozen.toml
	python3 scripts/frozen_except.py --start $(ECO_DEF) --final $(FIX_ECO_BUILD)/final/$(DESIGN).def \
	  --lef $(SC_LEFS) $(MACRO_LEFS) --reason '$(FIX_FROZEN_REASON)' --out signoff/dpe_eco_fix_frozen.toml

# views
.PHONY: views-fix views-eco-fix

views-fix: $(FIX_BUILD)/final/$(DESIGN).def
	$(MAKE) --no-print-directory view-files VIEW_FINAL=$(FIX_BUILD)/final VIEW_DIR=$(FIX_BUILD)/views

views-eco-fix: $(FIX_ECO_BUILD)/final/$(DESIGN).def
	$(MAKE) --no-print-directory view-files VIEW_FINAL=$(FIX_ECO_BUILD)/final VIEW_DIR=$(FIX_ECO_BUILD)/views VIEW_FUNC_SDC=$(ECO_SDC)
