# Synthesis of dpe at the slow corner: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# libraries
read_liberty $::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# design
read_rtl -top dpe $rtl_files
set_thread_count $::env(THREADS)

# Registers pair by name and value with the RTL, so that the layout can be proved against it
# register by register. Constant and equal registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The scan outputs are tied low until the chains are stitched, each with a tie cell of its own.
set_tie_cells -per_port

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival once the tree is built, so the
# ports are timed against ideal clocks here. Without a latency the estimate would take the
# tree's depth off every output and add it to every input.
set_clock_latency 0 [all_clocks]

# Clock gates stay as instantiated, also one that is always enabled.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gates]} {
  error "no clock gate found in the design"
}
set_dont_touch $gates

# build
synthesize -stages $out_dir/stages
write_netlist $out_dir/dpe.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

# threshold mix
set counts [dict create L 0 R 0 SL 0 macro 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts macro
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
set summary [open $out_dir/thresholds.txt w]
puts $summary [format "cells %d\nlvt %d\nrvt %d\nslvt %d\nslvt_percent %.1f\nmacros %d" \
  $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share [dict get $counts macro]]
close $summary
puts [format "SLVT share %.1f%% of %d cells" $share $cells]
