# Worst setup path of each class on the final layout, at one corner, for the run records

source [file join [file dirname [info script]] check_common.tcl]

set layout [need CHECK_LAYOUT]
set spef [need CHECK_SPEF]
set libs [need CHECK_LIBS]
set sdc [need CHECK_SDC]
set report [need CHECK_REPORT]
need_readable [concat $layout $spef $libs $sdc]

foreach lib $libs {
  read_liberty $lib
}
read_layout $layout

# Functional timing as sign-off reads it: built tree, scan_en held at 0
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 0
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# classes
set macros [get_cells -filter "ref_name =~ fake*"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gate_enables [get_pins -of_objects $gates -filter "direction == input"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set inputs [all_inputs -no_clocks]

proc worst {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# Register to register: the worst path among those that neither start at a port or macro nor end
# at a port, macro or clock gate
proc worst_register_path {excluded_ends excluded_starts} {
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -sort_by_slack -to [get_clocks clk]] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[dict exists $excluded_ends $end_name]} {
      continue
    }
    if {[llength [get_ports -quiet $start_name]]} {
      continue
    }
    set start_cell [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $excluded_starts $start_cell]} {
      continue
    }
    return [list [get_property $path slack] $start_name $end_name]
  }
  return [list "" "" ""]
}

set excluded_ends [dict create]
foreach pin [concat $gate_enables $macro_inputs] {
  dict set excluded_ends [get_full_name $pin] 1
}
foreach port [all_outputs] {
  dict set excluded_ends [get_full_name $port] 1
}
set excluded_starts [dict create]
foreach cell $macros {
  dict set excluded_starts [get_full_name $cell] 1
}

set rows {}
lappend rows [list "register to register" {*}[worst_register_path $excluded_ends $excluded_starts]]
lappend rows [list "from a macro" {*}[worst -from $macros -to [get_clocks clk]]]
lappend rows [list "into a macro" {*}[worst -to $macro_inputs]]
lappend rows [list "input port" {*}[worst -from $inputs -to [get_clocks clk]]]
lappend rows [list "output port" {*}[worst -from [get_clocks clk] -to [all_outputs]]]
lappend rows [list "clock-gate enable" {*}[worst -to $gate_enables]]

set out [open $report w]
puts $out [format "# worst setup slack by path class, corner %s, clock clk" [need CHECK_CORNER]]
foreach row $rows {
  lassign $row class slack start end
  if {$slack eq ""} {
    error "path classes: no path in class $class"
  }
  puts $out [format "%-22s %8.1f  %s -> %s" $class $slack $start $end]
}
close $out
puts "path classes: wrote $report"
