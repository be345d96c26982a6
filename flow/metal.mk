# Release 1.3: the spare-cell layout of the 1.1 GHz grade and its metal-only ECO
#
# The Makefile no longer includes this file or scripts/mask.mk, since the RTL now holds the fix.
# make final-1100-metal and make mask-list run them at commit aed2088.
#
# The fix of the walk's clear is a third patch over release 1.1's, and its directed test a
# fourth. Only this copy applies them, so the four revisions that keep the weakness are as they
# were.

METAL_SOURCE = build/metal/src
METAL_PATCHES = $(FIX_PATCHES) eco/fill_guard_rtl.patch $(wildcard eco/fill_guard_bench.patch)
METAL_RTL_FILES = $(addprefix $(METAL_SOURCE)/,$(RTL_FILES))
METAL_STAMPS = build/metal/stamps
$(shell mkdir -p $(METAL_STAMPS))

.PHONY: metal-source

metal-source: $(METAL_STAMPS)/source.done

$(METAL_RTL_FILES): $(METAL_STAMPS)/source.done

$(METAL_STAMPS)/source: $(FIX_COPIED) $(METAL_PATCHES) FORCE
	$(call content_stamp,$(METAL_PATCHES))

$(METAL_STAMPS)/source.done: $(METAL_STAMPS)/source
	$(call patched_source,$(METAL_SOURCE),$(METAL_PATCHES))
	touch $@

# Synthesis of the fixed RTL at the grade's period, on the spare group's logic cells alone (and the
# flops, clock gates and tie cells), so that every gate of the patch has a spare of its kind
METAL_BUILD = build/$(DESIGN)_1100_metal
METAL_SDC = constraints/func_1100.sdc
METAL_SYNTH_DIR = $(METAL_BUILD)/synth
METAL_SYNTH_NETLIST = $(METAL_SYNTH_DIR)/$(DESIGN).v
METAL_BUILD_STAMPS = $(METAL_BUILD)/stamps
$(shell mkdir -p $(METAL_BUILD_STAMPS))
METAL_SPARE_LOGIC = $(addsuffix _ASAP7_75t_L,INVx1 INVx3 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 XNOR2x1 \
  AOI21x1 OAI21x1 AOI22x1)
METAL_SYNTH_CELLS = $(METAL_SPARE_LOGIC) DFF* SDF* ICG* TIE*
METAL_DONT_USE = $(METAL_BUILD_STAMPS)/dont_use.txt

.PHONY: synth-1100-metal

synth-1100-metal: $(METAL_BUILD_STAMPS)/synth.done

$(METAL_BUILD_STAMPS)/dont_use: flow/dont_use.py FORCE
	$(call content_stamp,$(METAL_SYNTH_CELLS) $(call cell_libs,SS))

$(METAL_DONT_USE): $(METAL_BUILD_STAMPS)/dont_use
	python3 flow/dont_use.py --liberty $(call cell_libs,SS) --keep $(METAL_SYNTH_CELLS) --out $@

# The layout's own list still applies, and the cells that no group holds join it.
$(METAL_BUILD_STAMPS)/synth $(METAL_BUILD_STAMPS)/synth.done: PLACE_DONT_USE += $(strip $(file <$(METAL_DONT_USE)))

$(METAL_SYNTH_NETLIST): $(METAL_BUILD_STAMPS)/synth.done

$(METAL_BUILD_STAMPS)/synth: $(METAL_STAMPS)/source.done $(METAL_RTL_FILES) $(METAL_DONT_USE) $(call sdc_files,$(METAL_SDC)) \
  tools/synth.tcl tools/tools.mk FORCE
	$(call content_stamp,$(SYNTH_RUN) $(SYNTH_VERSION))

$(METAL_BUILD_STAMPS)/synth.done: $(METAL_BUILD_STAMPS)/synth
	$(call synth_run,$(METAL_SYNTH_DIR),$(METAL_RTL_FILES),$(METAL_SDC))
	touch $@

# The metal-only ECO on the routed spare layout: the engine of release 1.1 with the spares as its
# only cells. Hold aims at 8 ps, where the base's repair stage aims (the hand-off margin of 5 ps and
# the flow's optimism), and a miss gets a spare delay cell. HB1xp67 and HB2xp67 add about 12 and 20 ps
# at FF (their Liberty at light load), so each takes a miss up to 4 ps short of that, and HB4xp67
# the rest.
METAL_START = build/$(DESIGN)_1100_spare/final
METAL_FINAL = $(METAL_BUILD)/final
METAL_SPARES = spare_g*
METAL_HOLD_MARGIN = 8
METAL_HOLD_ROUNDS = 3
METAL_HB1_PS = 8
METAL_HB2_PS = 16
# A rewired net over its slew limit puts the patch's far loads behind a spare buffer, in rounds
METAL_SLEW_ROUNDS = 2

.PHONY: final-1100-metal picture-1100-metal equiv-1100-metal own-checks-1100-metal views-1100-metal

final-1100-metal: $(METAL_FINAL)/$(DESIGN).def $(METAL_FINAL)/$(DESIGN).gds $(METAL_FINAL)/$(DESIGN).png \
  $(METAL_FINAL)/wires.rpt

$(eval $(call folder_hash,$(METAL_BUILD)/patch,flow/fix_patch.py $(METAL_START)/$(DESIGN).v $(METAL_SYNTH_NETLIST), \
  LIBS_SS FIX_IGNORE_PORTS METAL_SPARES,inputs))
$(METAL_BUILD)/patch/edits.tcl: $(METAL_BUILD)/patch/inputs.sha256
	@echo "metal: patch, report in $(@D)/patch.rpt"
	@python3 flow/fix_patch.py --routed $(METAL_START)/$(DESIGN).v --new $(METAL_SYNTH_NETLIST) --liberty $(LIBS_SS) \
	  --top $(DESIGN) --ignore-ports $(FIX_IGNORE_PORTS) --spares '$(METAL_SPARES)' --tcl $@.new \
	  --report $(@D)/patch.rpt > $(@D)/patch.log 2>&1 || { tail -n 20 $(@D)/patch.log; exit 1; }
	@tail -n 1 $(@D)/patch.log
	@mv $@.new $@

$(eval $(call folder_hash,$(METAL_FINAL),flow/fix.tcl flow/fix_metal.tcl $(FLOW_SCRIPTS) $(METAL_START)/$(DESIGN).odb \
  $(METAL_BUILD)/patch/edits.tcl $(call sdc_files,$(METAL_SDC)), \
  $(filter-out FLOW_THREADS,$(COMMON_VARS)) LIBS_FF EXTRACTION_RULES SCAN_ENABLE CTS_WIRE_LAYER FIX_THREADS \
  FIX_PLACE_NET_PINS ROUTE_PORT_HOLD_MARGIN ROUTE_LAYER_ADJUSTMENTS $(filter METAL_%,$(.VARIABLES)),inputs))
$(METAL_FINAL)/$(DESIGN).def: $(METAL_FINAL)/inputs.sha256
	@echo "metal: running, log in $(@D)/fix.log"
	@start=$$(date +%s); status=0; \
	env FIX_START=$(METAL_START)/$(DESIGN).odb FIX_FINAL=$(@D) FIX_EDITS=$(METAL_BUILD)/patch/edits.tcl FIX_METAL=1 \
	  FUNC_SDC=$(METAL_SDC) FIX_METAL_HOLD_MARGIN=$(METAL_HOLD_MARGIN) FIX_METAL_HOLD_ROUNDS=$(METAL_HOLD_ROUNDS) \
	  FIX_METAL_HB1_PS=$(METAL_HB1_PS) FIX_METAL_HB2_PS=$(METAL_HB2_PS) FIX_METAL_SLEW_ROUNDS=$(METAL_SLEW_ROUNDS) \
	  $(PNR) flow/fix.tcl > $(@D)/fix.log 2>&1 || status=$$?; \
	echo "metal: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(@D)/fix.log; \
	exit $$status

$(METAL_FINAL)/$(DESIGN).odb $(METAL_FINAL)/$(DESIGN).v: $(METAL_FINAL)/$(DESIGN).def ;

# The routed spare layout, built by a make with that revision's settings, so that a clean
# checkout can run this stage alone and a make of all layouts sees the files once they exist
ifneq ($(GRADE),1100_spare)
$(METAL_START)/$(DESIGN).odb $(METAL_START)/$(DESIGN).v $(METAL_START)/$(DESIGN).def: final-1100-spare ;
endif

# Wire length by layer of the nets that the ECO rewired or whose wires moved, and of every net
$(METAL_FINAL)/wires.rpt: $(METAL_FINAL)/$(DESIGN).def flow/wire_change.py
	python3 flow/wire_change.py --before $(METAL_START)/$(DESIGN).def --after $< --nets $(@D)/nets_changed.txt \
	  --out $@
	@cat $@

$(eval $(call folder_hash,$(METAL_FINAL),flow/gds_merge.py $(METAL_FINAL)/$(DESIGN).def, \
  TECH_LEF SC_LEFS MACRO_LEFS SC_GDS GDS_ALLOW_EMPTY KLAYOUT_TECH PYTHON_EXE,gds))
$(METAL_FINAL)/$(DESIGN).gds: $(METAL_FINAL)/gds.sha256
	@echo "metal: GDS, log in $(@D)/gds.log"
	@$(PYTHON_EXE) flow/gds_merge.py --def $(METAL_FINAL)/$(DESIGN).def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }

$(eval $(call folder_hash,$(METAL_FINAL),flow/picture.tcl $(METAL_FINAL)/$(DESIGN).def, TECH_LEF SC_LEFS MACRO_LEFS,picture))
$(METAL_FINAL)/$(DESIGN).png: $(METAL_FINAL)/picture.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(METAL_FINAL)/$(DESIGN).def) PICTURE_PNG=$(abspath $@) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# Equivalence of the final netlist with the fixed RTL, as the grade's is proved
$(eval $(call equiv_fix,1100-metal,$(METAL_BUILD),$(METAL_SYNTH_DIR),$(METAL_BUILD_STAMPS)/synth.done,$(METAL_RTL_FILES)))

# The grade's own checks on the metal layout, at the grade's period and targets, with the bench
# logs of its sign-off (METAL_SIGNOFF_DIR, beside the other revisions' sign-off folders)
own-checks-1100-metal: $(METAL_FINAL)/$(DESIGN).def
	$(GRADE_MAKE) -k own-checks OWN_TARGETS=scripts/targets_1100.toml CHECK_FUNC_SDC=$(GRADE_SDC) CORE_PERIOD_NS=0.909 \
	  FINAL_DEF=$(METAL_FINAL)/$(DESIGN).def FINAL_NETLIST=$(METAL_FINAL)/$(DESIGN).v CHECKS=$(METAL_BUILD)/checks \
	  BENCH_LOGS=$(METAL_SIGNOFF_DIR)/bench RESET_X_ALSO='$(FIX_RESET_OUTPUTS)'

views-1100-metal: $(METAL_FINAL)/$(DESIGN).def
	$(GRADE_MAKE) view-files VIEW_FINAL=$(METAL_FINAL) VIEW_DIR=$(METAL_BUILD)/views VIEW_FUNC_SDC=$(GRADE_SDC)

# A small picture of the metal layout, for the run records
picture-1100-metal: $(METAL_FINAL)/$(DESIGN).def
	$(GRADE_MAKE) layout-picture LAYOUT_PICTURE_FINAL=$(METAL_FINAL) LAYOUT_PICTURE=runs/layout_routed_1100_metal.png

# The patch script on a register that only a gate of no spare's master can feed: it must stop
METAL_BAD = $(METAL_BUILD)/bad
.PHONY: metal-patch-test
metal-patch-test:
	@mkdir -p $(METAL_BAD)
	! python3 flow/fix_patch.py --routed tests/cases/metal_patch_routed.v --new tests/cases/metal_patch_new.v \
	  --liberty $(LIBS_SS) --top $(DESIGN) --spares '$(METAL_SPARES)' --tcl $(METAL_BAD)/edits.tcl \
	  --report $(METAL_BAD)/patch.rpt > $(METAL_BAD)/patch.log 2>&1
	cat $(METAL_BAD)/patch.log
	grep -q 'the patch needs AO21x1_ASAP7_75t_R, of which no spare is' $(METAL_BAD)/patch.log
	@echo "metal-patch-test: the patch script stopped, as it must"

# Mask list of the metal-only ECO
include scripts/mask.mk
