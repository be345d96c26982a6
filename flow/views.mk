# Hand-off views of the final layout: abstract LEF, SPEF, SDC, netlist and GDS, and a Liberty
# model for each corner, written from constraints without the SDC's driving cells

.PHONY: views

VIEW_DIR = $(BUILD)/views
VIEW_CORNERS = SS TT FF
VIEW_LAYOUT = $(addprefix $(VIEW_DIR)/$(DESIGN),.lef .spef .sdc)

views: $(VIEW_LAYOUT) $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) \
  $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).gds

$(VIEW_LAYOUT) &: $(BUILD)/final/$(DESIGN).def flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(VIEW_DIR)
	@echo "views: LEF, SPEF and SDC, log in $(VIEW_DIR)/layout.log"
	@VIEW_STEP=layout EXTRACTION_RULES=$(EXTRACTION_RULES) $(PNR) flow/views.tcl > $(VIEW_DIR)/layout.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/layout.log; exit 1; }

$(VIEW_DIR)/no_driving_cell.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/$(DESIGN).spef $(VIEW_DIR)/no_driving_cell.sdc flow/views.tcl
	@echo "views: Liberty at $*, log in $(VIEW_DIR)/timing_$*.log"
	@VIEW_STEP=timing VIEW_CORNER=$* VIEW_SDC=$(VIEW_DIR)/no_driving_cell.sdc $(PNR) flow/views.tcl \
	  > $(VIEW_DIR)/timing_$*.log 2>&1 || { tail -n 20 $(VIEW_DIR)/timing_$*.log; exit 1; }

$(VIEW_DIR)/$(DESIGN).v: $(BUILD)/final/$(DESIGN).def
	@mkdir -p $(@D)
	cp $(BUILD)/final/$(DESIGN).v $@

$(VIEW_DIR)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@
