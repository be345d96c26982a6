# ASAP7 files, read at run time from the installed flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_LIST ?= R L SL

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

# Liberty by corner
cell_libs = $(foreach vt,$(VT_LIST), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
LIBS_SS = $(call cell_libs,SS) $(MACRO_LIBS)
LIBS_TT = $(call cell_libs,TT) $(MACRO_LIBS)
LIBS_FF = $(call cell_libs,FF) $(MACRO_LIBS)

SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cell layouts for the GDS. The SRAM and register-file views have none.
SC_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fake.*
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
