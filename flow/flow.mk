# Layout stages of the dpe level

ifndef PNR
-include tools/tools.mk
endif
include tools/layout.mk
include flow/platform.mk
include flow/settings.mk
# A speed grade reads its own settings over the base's (make GRADE=1100 STAGE)
ifdef GRADE
include flow/settings_$(GRADE).mk
endif

OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python
PNR_HOOK_TCL ?=

export DESIGN BUILD FUNC_SDC SYNTH_NETLIST FLOW_THREADS PNR_HOOK_TCL
export TECH_LEF SC_LEFS MACRO_LEFS LIBS_SS LIBS_TT LIBS_FF SET_RC_TCL TRACKS_TCL
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER EXTRACTION_RULES CTS_ARGS ROUTE_HOLD_ARGS
export $(sort $(filter FP_% PDN_% SCAN_% PLACE_% CTS_% ROUTE_% REPAIR_%,$(.VARIABLES)))

COMMON_VARS = PNR FLOW_THREADS TECH_LEF SC_LEFS MACRO_LEFS LIBS_SS SET_RC_TCL TRACKS_TCL \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER PNR_HOOK_TCL

.PHONY: floorplan pdn scan place ci-place ci-floorplan check-floorplan check-floorplan-test print-settings run-script cts route repair final floorplan-picture layout-picture FORCE

floorplan: $(BUILD)/floorplan/$(DESIGN).def
pdn: $(BUILD)/pdn/$(DESIGN).def
scan: $(BUILD)/scan/$(DESIGN).def
place: $(BUILD)/place/$(DESIGN).def $(BUILD)/place/$(DESIGN).png
cts: $(BUILD)/cts/$(DESIGN).def
route: $(BUILD)/route/$(DESIGN).def
repair: $(BUILD)/repair/$(DESIGN).def
final: $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).png

# Input hash of one stage: $(1) stage, $(2) files, $(3) variable names, $(4) name of the hash
# file when a stage has more than one step (default inputs)
#
# The hash file is rewritten only when the content of the stage's inputs or the value of its
# settings changes. A stage that reruns and writes the same DEF leaves the next one alone,
# so an edit restarts the flow from its own stage and no further than it must.
define stage_hash
$(BUILD)/$(1)/$(if $(4),$(4),inputs).sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' $(foreach v,$(sort $(3)),'$(v)=$($(v))'); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1)$(if $(4), $(4)): inputs changed"; fi
endef

# One stage run: $(1) stage, $(2) script (default flow/STAGE.tcl)
define stage_run
	@mkdir -p $(BUILD)/$(1)
	@echo "$(1): running, log in $(BUILD)/$(1)/$(1).log"
	@start=$$(date +%s); status=0; \
	$(PNR) $(if $(2),$(2),flow/$(1).tcl) > $(BUILD)/$(1)/$(1).log 2>&1 || status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(BUILD)/$(1)/$(1).log; \
	exit $$status
endef

FLOW_SCRIPTS = flow/common.tcl $(PNR_HOOK_TCL)

# An SDC with every file that it sources, at any depth, so that a stage reruns when any of them
# changes (func_1100.sdc and func_eco.sdc source func.sdc, which sources the sign-off's helper)
sdc_tree = $(foreach file,$(1),$(file) $(call sdc_tree,$(shell sed -n -E 's/^[[:space:]]*source[[:space:]]+([^[:space:];]+).*/\1/p' $(file))))
sdc_files = $(sort $(call sdc_tree,$(1)))
FUNC_SDC_FILES = $(call sdc_files,$(FUNC_SDC))

$(eval $(call stage_hash,floorplan,flow/floorplan.tcl $(FLOW_SCRIPTS) $(SYNTH_NETLIST), \
  $(COMMON_VARS) $(filter FP_%,$(.VARIABLES))))
$(BUILD)/floorplan/$(DESIGN).def: $(BUILD)/floorplan/inputs.sha256
	$(call stage_run,floorplan)

$(eval $(call stage_hash,pdn,flow/pdn.tcl $(FLOW_SCRIPTS) $(BUILD)/floorplan/$(DESIGN).def, \
  $(COMMON_VARS) $(filter PDN_%,$(.VARIABLES))))
$(BUILD)/pdn/$(DESIGN).def: $(BUILD)/pdn/inputs.sha256
	$(call stage_run,pdn)

$(eval $(call stage_hash,scan,flow/scan.tcl $(FLOW_SCRIPTS) $(BUILD)/pdn/$(DESIGN).def, \
  $(COMMON_VARS) PLACE_DENSITY $(filter SCAN_%,$(.VARIABLES))))
$(BUILD)/scan/$(DESIGN).def: $(BUILD)/scan/inputs.sha256
	$(call stage_run,scan)

# Spare-cell fabric, a stage of its own in a revision whose settings define it. Placement then
# starts from it. Other revisions define no SPARE_CELLS, so their stages and hashes stay as they were.
ifdef SPARE_CELLS
export $(filter SPARE_%,$(.VARIABLES))
export PLACE_START_STAGE = spares
.PHONY: spares
spares: $(BUILD)/spares/$(DESIGN).def

$(eval $(call stage_hash,spares,flow/spares.tcl $(FLOW_SCRIPTS) $(BUILD)/scan/$(DESIGN).def, \
  $(COMMON_VARS) $(filter SPARE_%,$(.VARIABLES))))
$(BUILD)/spares/$(DESIGN).def: $(BUILD)/spares/inputs.sha256
	$(call stage_run,spares)

# Every spare as the spares stage left it, checked on the final layout
final: $(BUILD)/final/spares_kept.txt
$(BUILD)/final/spares_kept.txt: $(BUILD)/final/$(DESIGN).def $(BUILD)/spares/$(DESIGN).def scripts/spare_check.py
	$(PYTHON) scripts/spare_check.py --before $(BUILD)/spares/$(DESIGN).def --after $(BUILD)/final/$(DESIGN).def > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
endif

$(eval $(call stage_hash,place,flow/place.tcl $(FLOW_SCRIPTS) $(BUILD)/$(or $(PLACE_START_STAGE),scan)/$(DESIGN).def \
  $(FUNC_SDC_FILES), $(COMMON_VARS) FUNC_SDC $(filter PLACE_%,$(.VARIABLES))))
$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/inputs.sha256
	$(call stage_run,place)

$(eval $(call stage_hash,cts,flow/cts.tcl $(FLOW_SCRIPTS) $(BUILD)/place/$(DESIGN).def $(FUNC_SDC_FILES), \
  $(COMMON_VARS) FUNC_SDC PLACE_DONT_USE SCAN_ENABLE CTS_ARGS $(filter CTS_%,$(.VARIABLES))))
$(BUILD)/cts/$(DESIGN).def: $(BUILD)/cts/inputs.sha256
	$(call stage_run,cts)

$(eval $(call stage_hash,route,flow/route.tcl $(FLOW_SCRIPTS) $(BUILD)/cts/$(DESIGN).def $(FUNC_SDC_FILES), \
  $(COMMON_VARS) LIBS_FF FUNC_SDC PLACE_DONT_USE SCAN_ENABLE CTS_WIRE_LAYER CTS_SETUP_MARGIN CTS_MACRO_BUFFERS \
  ROUTE_HOLD_ARGS $(filter ROUTE_%,$(.VARIABLES))))
$(BUILD)/route/$(DESIGN).def: $(BUILD)/route/inputs.sha256
	$(call stage_run,route)

$(eval $(call stage_hash,repair,flow/repair.tcl $(FLOW_SCRIPTS) $(BUILD)/route/$(DESIGN).def $(FUNC_SDC_FILES), \
  $(COMMON_VARS) LIBS_FF FUNC_SDC PLACE_DONT_USE SCAN_ENABLE EXTRACTION_RULES ROUTE_HOLD_ARGS \
  $(filter-out ROUTE_THREADS,$(filter ROUTE_% REPAIR_%,$(.VARIABLES)))))
$(BUILD)/repair/$(DESIGN).def: $(BUILD)/repair/inputs.sha256
	$(call stage_run,repair)

# Final database, DEF and netlist, then the GDS and the picture, each on the content of the DEF
$(eval $(call stage_hash,final,flow/finish.tcl $(FLOW_SCRIPTS) $(BUILD)/repair/$(DESIGN).def, $(COMMON_VARS)))
$(BUILD)/final/$(DESIGN).def: $(BUILD)/final/inputs.sha256
	$(call stage_run,final,flow/finish.tcl)

$(eval $(call stage_hash,final,flow/gds_merge.py $(BUILD)/final/$(DESIGN).def, \
  TECH_LEF SC_LEFS MACRO_LEFS SC_GDS GDS_ALLOW_EMPTY KLAYOUT_TECH PYTHON_EXE,gds))
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/gds.sha256
	@echo "final: GDS, log in $(@D)/gds.log"
	@$(PYTHON_EXE) flow/gds_merge.py --def $(BUILD)/final/$(DESIGN).def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }

$(eval $(call stage_hash,final,flow/picture.tcl $(BUILD)/final/$(DESIGN).def, TECH_LEF SC_LEFS MACRO_LEFS,picture))
$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/picture.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(BUILD)/final/$(DESIGN).def) PICTURE_PNG=$(abspath $@) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# The README's picture of the floorplan, committed as doc/layout.png
FLOORPLAN_PICTURE_GROUPS = 'context=fakeram_256x128:$(FP_GROUP_CONTEXT)' window=fakeram_256x64 \
  shadow=fakeregfile_128x64 'staging=fakeram_256x128:$(FP_GROUP_STAGING)' 'cache=fakeram_256x128:$(FP_GROUP_CACHE)'
FLOORPLAN_PICTURE_PINS = doorbells=db descriptors=desc completion=cpl requests=req translation=ats \
  invalidation=invc 'register ring=ring' test=scan,test 'clock, reset=clk,rst'

floorplan-picture: $(BUILD)/final/$(DESIGN).def flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py --def $< --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --group $(FLOORPLAN_PICTURE_GROUPS) --pins $(FLOORPLAN_PICTURE_PINS) --out doc/layout.png

# A small picture of the routed layout
LAYOUT_PICTURE_FINAL ?= $(BUILD)/final
LAYOUT_PICTURE ?= runs/layout_routed.png
layout-picture: $(LAYOUT_PICTURE_FINAL)/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.5 PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(LAYOUT_PICTURE)) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_PICTURE_FINAL)/layout_picture.log 2>&1

# Picture of a stage's layout, drawn by OpenROAD from its DEF
$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# ECO revision
#
# A script on the routed base database writes a final stage of its own, hashed on the base
# database, the script and the constraints of both revisions.
ECO_FINAL = $(ECO_BUILD)/final
export $(filter ECO_%,$(.VARIABLES))

.PHONY: eco
eco: $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).gds $(ECO_FINAL)/$(DESIGN).png

# Input hash of a stage outside $(BUILD): $(1) folder, $(2) files, $(3) variable names, $(4) name
define folder_hash
$(1)/$(4).sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' $(foreach v,$(sort $(3)),'$(v)=$($(v))'); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(4): inputs changed"; fi
endef

$(eval $(call folder_hash,$(ECO_FINAL),flow/eco.tcl $(FLOW_SCRIPTS) $(ECO_BASE) $(call sdc_files,$(ECO_SDC) $(FUNC_SDC)), \
  $(filter-out FLOW_THREADS,$(COMMON_VARS)) LIBS_FF EXTRACTION_RULES PLACE_DONT_USE SCAN_ENABLE CTS_WIRE_LAYER FP_CORE_MARGIN \
  $(filter-out ROUTE_THREADS,$(filter ROUTE_% ECO_%,$(.VARIABLES))),inputs))
$(ECO_FINAL)/$(DESIGN).def: $(ECO_FINAL)/inputs.sha256
	@echo "eco: running, log in $(@D)/eco.log"
	@start=$$(date +%s); status=0; \
	$(PNR) flow/eco.tcl > $(@D)/eco.log 2>&1 || status=$$?; \
	echo "eco: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(@D)/eco.log; \
	exit $$status

$(eval $(call folder_hash,$(ECO_FINAL),flow/gds_merge.py $(ECO_FINAL)/$(DESIGN).def, \
  TECH_LEF SC_LEFS MACRO_LEFS SC_GDS GDS_ALLOW_EMPTY KLAYOUT_TECH PYTHON_EXE,gds))
$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/gds.sha256
	@echo "eco: GDS, log in $(@D)/gds.log"
	@$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_FINAL)/$(DESIGN).def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }

$(eval $(call folder_hash,$(ECO_FINAL),flow/picture.tcl $(ECO_FINAL)/$(DESIGN).def, TECH_LEF SC_LEFS MACRO_LEFS,picture))
$(ECO_FINAL)/$(DESIGN).png: $(ECO_FINAL)/picture.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(ECO_FINAL)/$(DESIGN).def) PICTURE_PNG=$(abspath $@) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# Settings as the flow sees them, for the checks
print-settings:
	@$(foreach v,DESIGN BUILD TECH_LEF SC_LEFS MACRO_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
	  $(sort $(filter FP_% PDN_% SCAN_% PLACE_%,$(.VARIABLES))),printf '%s=%s\n' '$(v)' '$($(v))';)

# A script of one's own in the flow's environment, such as a report on a saved stage
run-script:
	$(PNR) $(SCRIPT)

# Landing checks: the flow through placement with no unconstrained endpoint, no constraint
# that matches nothing, legal macros and joined supplies; then the floorplan and scan targets
ci-place: place
	@rm -f $(BUILD)/place/landing_checks.rpt; status=0; $(PNR) flow/place_checks.tcl > $(BUILD)/place/landing_checks.log 2>&1 || status=$$?; \
	cat $(BUILD)/place/landing_checks.rpt 2>/dev/null || tail -n 20 $(BUILD)/place/landing_checks.log; \
	if grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)' $(BUILD)/place/landing_checks.log; then \
	  echo "FAIL  constraints            a constraint matches nothing"; status=1; \
	else echo "PASS  constraints            every constraint matches"; fi; \
	exit $$status

ci-floorplan: check-floorplan check-floorplan-test

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/$(DESIGN).def
	$(PYTHON) scripts/check_floorplan.py $<

check-floorplan-test: $(BUILD)/place/$(DESIGN).def
	$(PYTHON) tests/cases/check_floorplan_bad_pin.py $<
