# Layout settings of the dpe level, by stage

DESIGN = dpe
BUILD = build/$(DESIGN)
FUNC_SDC ?= constraints/func.sdc
SYNTH_NETLIST ?= build/dpe/synth/dpe.v
FLOW_THREADS = $(if $(THREADS),$(THREADS),8)

# floorplan
FP_UTILIZATION = 54
FP_ASPECT = 1.5
FP_CORE_MARGIN = 1.08
FP_MACRO_HALO = 2.0
FP_CHANNEL = 12.0
FP_WEST_STRIP = 16.0
FP_EAST_STRIP = 14.0
FP_BACK_GAP = 4.0

# Repair, the clock tree and hold buffers add cells after synthesis. The outline is sized for
# the final cell area, so this share is added to the scan netlist's area.
FP_AREA_GROWTH = 0.10
FP_GROUP_CONTEXT = *u_qctx*
FP_GROUP_STAGING = *u_staging*
FP_GROUP_CACHE = *u_xlate*
FP_PIN_TRACKS = 2
FP_TAP_CELL = TAPCELL_ASAP7_75t_R
FP_TAP_DISTANCE = 25

# routing layers, for every later stage too
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_LAYER = M4

# power grid
PDN_TOP_LAYERS = M8 M9

# scan
SCAN_CHAINS_CLK = 15
SCAN_CHAINS_RING_CLK = 1
SCAN_ENABLE = scan_en
SCAN_ASYNC_INPUTS = rst_n ring_rst_n

# placement
PLACE_DENSITY = 0.62
PLACE_SCAN_ENABLE_FREE = 0
PLACE_ROUTABILITY_DRIVEN = 1
PLACE_REPAIR_TIMING = 1
PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*
PLACE_REPORT_PATHS = 20
