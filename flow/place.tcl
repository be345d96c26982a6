# Placement: timing-driven global placement at the slow corner, repair, legalization

source flow/common.tcl
# A revision with spare cells starts from its spares stage
if {[info exists ::env(PLACE_START_STAGE)]} {
  load_stage $::env(PLACE_START_STAGE)
} else {
  load_stage scan
}

# Placement aims at functional timing, as sign-off reads it, so scan_en is held at 0 and keeps
# its full fanout until its buffer tree is built with the clock tree.
read_constraints $::env(PLACE_SCAN_ENABLE_FREE)
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global placement from the scan stage's placement
set routability [expr {$::env(PLACE_ROUTABILITY_DRIVEN) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -skip_initial_place -density $::env(PLACE_DENSITY)

# Clock gates enabled from an input port
#
# Once the tree is built, a clock gate hangs near its root, about 250 ps ahead of the mean
# register arrival that the port budgets count from, so a gate enable fed from an input port has
# only about 120 ps for its wires and logic at 909 ps. Placement sees ideal clocks and puts such a
# gate with the logic before it where its other loads and inputs pull (u_desc_out's head gate
# stood 100 um from desc_ready). Each one moves next to its port here, with the cells between,
# and legalization finds them rows there.
set port_gate_levels $::env(PLACE_PORT_GATE_LEVELS)

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc logic_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      return ""
    }
    return [$iterm getInst]
  }
  return ""
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  # Timing-driven placement may have buffered the port already, so buffers and inverters on the
  # way count as no level. Only the cells on the path from the port to the gate move.
  set cone {}
  set port ""
  set seen {}
  set nets [list [list [[$gate findITerm ENA] getNet] 0 {}]]
  while {[llength $nets] && $port eq ""} {
    set nets [lassign $nets entry]
    lassign $entry net level path
    if {$net eq "NULL"} {
      continue
    }
    set port [input_port_of $net]
    if {$port ne ""} {
      set cone $path
      break
    }
    set driver [logic_driver_of $net]
    if {$driver eq "" || [dict exists $seen [$driver getName]]} {
      continue
    }
    dict set seen [$driver getName] 1
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      incr level
    }
    if {$level > $port_gate_levels} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [list [$iterm getNet] $level [concat $path [list $driver]]]
      }
    }
  }
  if {$port eq ""} {
    continue
  }
  set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  foreach inst [concat [list $gate] $cone] {
    $inst setLocation $x $y
  }
  puts "place: [$gate getName] and [llength $cone] cells of its enable moved to [$port getName]"
  incr moved
}
puts "place: $moved clock gates moved to their enabling input ports"

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports

# Port buffers are kept from here to the end. Setup repair otherwise takes some of them out or
# folds them into rebuilt logic, which leaves a port driving gates with no buffer of its own.
set port_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

repair_design

# Setup repair on estimated wires, ideal clocks
if {$::env(PLACE_REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup
}

# Legalization
detailed_placement
check_placement
estimate_parasitics -placement

save_stage place

# Reports
set folder $::env(BUILD)/place
set digits 1

proc clock_slack {clock} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] {
    set worst [get_property $path slack]
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  list $worst $total $count
}

set summary [open $folder/timing.rpt w]
puts $summary "Placed timing, slow corner, estimated wires, ideal clocks"
puts $summary ""
puts $summary [format "%-12s %12s %12s %10s" clock "worst (ps)" "TNS (ps)" failing]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  lassign [clock_slack $clock] worst total count
  if {$worst ne ""} {
    puts $summary [format "%-12s %12.1f %12.1f %10d" $clock $worst $total $count]
  }
}
close $summary

report_checks -path_delay max -group_path_count $::env(PLACE_REPORT_PATHS) -endpoint_path_count 1 \
  -format end -digits $digits >> $folder/timing.rpt
report_checks -path_delay max -path_group clk -group_path_count $::env(PLACE_REPORT_PATHS) \
  -endpoint_path_count 1 -fields {slew capacitance fanout input_pin} -digits $digits > $folder/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
report_design_area > $folder/area.rpt

set halo $::env(FP_MACRO_HALO)
set core [core_boxes]
set free [expr {[box_area $core] - [covered_area $core [keepout_boxes $halo]]}]
set cells [logic_cell_area]
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set count [tcl::mathop::+ {*}[dict values $flavours]]
set out [open $folder/utilization.rpt w]
puts $out [format "cell area %.1f um2, free area %.1f um2, utilization %.1f %%" $cells $free [expr {100 * $cells / $free}]]
puts $out [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f %%)" $count [dict get $flavours R] \
  [dict get $flavours L] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $count}]]
close $out
