# Hand-off views of the final layout: abstract LEF, SPEF, SDC of each mode, netlist and GDS, and a
# Liberty model for each corner, written from constraints without the SDC's driving cells

.PHONY: views views-base views-eco

VIEW_FINAL ?= $(BUILD)/final
VIEW_DIR ?= $(BUILD)/views
VIEW_CORNERS = SS TT FF
VIEW_FUNC_SDC ?= constraints/func.sdc
VIEW_SHIFT_SDC = constraints/shift.sdc
VIEW_LAYOUT = $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).spef

# Every revision, each into its own build folder
views: views-base views-eco views-1100 views-1100-spare

views-base:
	$(MAKE) --no-print-directory view-files

views-eco: $(ECO_FINAL)/$(DESIGN).def
	$(MAKE) --no-print-directory view-files VIEW_FINAL=$(ECO_FINAL) VIEW_DIR=$(ECO_BUILD)/views VIEW_FUNC_SDC=$(ECO_SDC)

.PHONY: view-files
view-files: $(VIEW_LAYOUT) $(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib $(VIEW_DIR)/$(DESIGN)_$(corner).spef) \
  $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).gds

$(VIEW_LAYOUT) &: $(VIEW_FINAL)/$(DESIGN).def flow/views.tcl
	@mkdir -p $(VIEW_DIR)
	@echo "views: LEF and SPEF of $(VIEW_FINAL), log in $(VIEW_DIR)/layout.log"
	@VIEW_FINAL=$(VIEW_FINAL) VIEW_DIR=$(VIEW_DIR) VIEW_STEP=layout EXTRACTION_RULES=$(EXTRACTION_RULES) $(PNR) flow/views.tcl > $(VIEW_DIR)/layout.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/layout.log; exit 1; }

# Each mode's constraints in a session of its own
$(VIEW_DIR)/$(DESIGN)_func.sdc: $(VIEW_DIR)/$(DESIGN).spef $(call sdc_files,$(VIEW_FUNC_SDC)) flow/views.tcl
	@VIEW_FINAL=$(VIEW_FINAL) VIEW_DIR=$(VIEW_DIR) VIEW_STEP=sdc VIEW_MODE=func VIEW_MODE_SDC=$(VIEW_FUNC_SDC) $(PNR) flow/views.tcl > $(VIEW_DIR)/sdc_func.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/sdc_func.log; exit 1; }

$(VIEW_DIR)/$(DESIGN)_shift.sdc: $(VIEW_DIR)/$(DESIGN).spef $(call sdc_files,$(VIEW_SHIFT_SDC)) flow/views.tcl
	@VIEW_FINAL=$(VIEW_FINAL) VIEW_DIR=$(VIEW_DIR) VIEW_STEP=sdc VIEW_MODE=shift VIEW_MODE_SDC=$(VIEW_SHIFT_SDC) $(PNR) flow/views.tcl > $(VIEW_DIR)/sdc_shift.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/sdc_shift.log; exit 1; }

# The kit has one extraction rule set, so each corner's SPEF is the one extraction.
$(VIEW_DIR)/$(DESIGN)_%.spef: $(VIEW_DIR)/$(DESIGN).spef
	cp $< $@

# The sourced SDC files are written in place, since func_eco.sdc and func_1100.sdc take their
# drivers from func.sdc.
$(VIEW_DIR)/no_driving_cell.sdc: $(call sdc_files,$(VIEW_FUNC_SDC)) flow/sdc_inline.py $(VIEW_FINAL)/$(DESIGN).def
	@mkdir -p $(@D)
	$(PYTHON) flow/sdc_inline.py --drop set_driving_cell $(VIEW_FUNC_SDC) > $@

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/$(DESIGN).spef $(VIEW_DIR)/no_driving_cell.sdc flow/views.tcl
	@echo "views: Liberty of $(VIEW_FINAL) at $*, log in $(VIEW_DIR)/timing_$*.log"
	@VIEW_FINAL=$(VIEW_FINAL) VIEW_DIR=$(VIEW_DIR) VIEW_STEP=timing VIEW_CORNER=$* VIEW_SDC=$(VIEW_DIR)/no_driving_cell.sdc $(PNR) flow/views.tcl \
	  > $(VIEW_DIR)/timing_$*.log 2>&1 || { tail -n 20 $(VIEW_DIR)/timing_$*.log; exit 1; }

$(VIEW_DIR)/$(DESIGN).v: $(VIEW_FINAL)/$(DESIGN).def
	@mkdir -p $(@D)
	cp $(VIEW_FINAL)/$(DESIGN).v $@

$(VIEW_DIR)/$(DESIGN).gds: $(VIEW_FINAL)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@
