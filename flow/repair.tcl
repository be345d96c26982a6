# Setup and hold repair on the extracted wires of the routed layout

source flow/common.tcl

# Both corners
load_corners $::env(FLOW_THREADS)
read_db $::env(BUILD)/route/$::env(DESIGN).odb
set folder $::env(BUILD)/repair
file mkdir $folder

# As in the route stage, hold is repaired with scan_en free and setup with it held at 0, and
# input ports get the extra hold margin.
set ::clock_tree_built 1
set ::env(PORT_HOLD_MARGIN) $::env(ROUTE_PORT_HOLD_MARGIN)
read_constraints 1
prepare_routed_repair repair

# Extracted wires
#
# Global-route estimates read the clock wires a few ps apart from extraction, and the hold of a
# scan input between two gated subtrees rests on that difference alone: in trial t5 the
# worst such path went from +7.9 ps on the estimates to +3.0 ps at sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $folder/route.spef
read_spef $folder/route.spef

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read. Picked before extraction, it was a register about 50 ps early on the grade's
# layout, so every port path read that much worse than at sign-off and the repair spent itself
# on port readies. The constraints are read again on the extracted wires.
read_constraints 1
set_propagated_clock [all_clocks]
report_stage_timing $folder/timing_route.rpt

# Repair
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
repair_routed repair $::env(REPAIR_SETUP_MARGIN) $::env(REPAIR_HOLD_MARGIN)

route_and_fill $folder/drc.rpt

save_stage repair

# Timing on the new extraction, for the stage's record
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $folder/repair.spef
read_spef $folder/repair.spef
report_stage_timing $folder/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
