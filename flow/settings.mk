# Layout settings of the dpe level, by stage

DESIGN = dpe
BUILD = build/$(DESIGN)
# The layout is closed to the ECO revision's budgets, which are the tighter of the two, so that the
# ECO moves only the descriptor pins and their wires. Each revision signs off at its own budgets.
FUNC_SDC ?= constraints/func_eco.sdc
SYNTH_NETLIST ?= build/dpe/synth/dpe.v
# Synthesis and layout run at a pinned thread count, apart from the THREADS that sign-off and
# the bench use, so that a rebuild on any machine gives the layout on record.
FLOW_THREADS = 8

# floorplan
FP_UTILIZATION = 54
# The outline, fixed at RTL freeze (3685356): 383 rows of 0.54 um give a die of
# 310.28 x 206.82 um. Left empty, the floorplan sizes the die for FP_UTILIZATION.
FP_DIE_ROWS = 383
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
FP_NOTCH_PIN_SETBACK = 0.096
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
# Logic levels between an input port and a clock gate's enable within which the gate is moved to
# the port (flow/place.tcl)
PLACE_PORT_GATE_LEVELS = 2

# clock tree
CTS_WIRE_LAYER = M5
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
CTS_MACRO_BUFFERS = BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
CTS_SETUP_MARGIN = 0

# routing
ROUTE_HOLD_MARGIN = 5
# Hold target on the global routes, in ps. These estimates can read a scan input about 5 ps
# better than sign-off (trial t5), so the repair stage below sets the final hold margin on
# extracted wires; this target only keeps that stage's work small.
ROUTE_GRT_HOLD_MARGIN = 8
# Extra hold margin at input ports, in ps: run r2 missed by 7.6 ps at the completion port
# register where global-route estimates gave +0.4 ps.
ROUTE_PORT_HOLD_MARGIN = 12
ROUTE_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
ROUTE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.15 M7 0.15
ROUTE_THREADS = $(FLOW_THREADS)
ROUTE_FILL_CELLS = $(foreach vt,$(VT_LIST),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# repair on the extracted wires of the routed layout
# The hand-off keeps 10 ps of setup at SS and 5 ps of hold at FF. Hold aims 3 ps further: at a
# target of 6 ps a scan input that the flow's extraction read at +6.4 ps signed off at +5.0 ps.
REPAIR_SETUP_MARGIN = 10
REPAIR_HOLD_MARGIN = 8

# ECO
# The revision starts from the routed base and writes its own final stage.
ECO_BUILD = $(BUILD)_eco
ECO_BASE = $(BUILD)/final/$(DESIGN).odb
ECO_SDC = constraints/func_eco.sdc
ECO_PORTS = desc_valid desc_ready desc_flush_* desc_data*
ECO_PIN_TRACKS = 2
ECO_PIN_CORNER_CLEARANCE = 2.0
# Setup repair on extracted wires aims 10 ps past zero: at 0 the desc_ready path signed off at
# +4.2 ps, at 10 at +17.4 ps, for two more resized cells.
ECO_SETUP_MARGIN = 10
# Hold aims past the hand-off margin of 5 ps by as much as the repair stage of the base does.
ECO_HOLD_MARGIN = $(REPAIR_HOLD_MARGIN)
# Pinned apart from THREADS, so that make rebuilds the signed-off ECO layout at any thread count
ECO_THREADS = 4
