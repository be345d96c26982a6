# Clock tree figures of the final layout at one corner and mode, written for scripts/clock_check.py

source [file join [file dirname [info script]] check_common.tcl]

set layout [need CHECK_LAYOUT]
set report_file [need CHECK_REPORT]
set mode [need CHECK_MODE]
set corner [need CHECK_CORNER]
set spef [need CHECK_SPEF]
need_readable [concat $layout $spef [need CHECK_SDC] [need CHECK_LIBS]]

# Layout and libraries
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_layout $layout

# Parasitics of scripts/extract.tcl, read ahead of the constraints as sign-off reads them
read_spef $spef

# Constraints, with the clock-path slew limits that they set kept aside
set ::clock_slew_limits {}
rename set_max_transition ::clock_check_set_max_transition
proc set_max_transition {args} {
  if {"-data_path" ni $args || "-clock_path" in $args} {
    lassign [lsearch -all -inline -not -glob $args {-*}] value objects
    foreach object $objects {
      if {[catch {get_name $object} name]} {
        set name $object
      }
      foreach clock [get_clocks -quiet $name] {
        lappend ::clock_slew_limits [get_name $clock] $value
      }
    }
  }
  uplevel 1 [list ::clock_check_set_max_transition {*}$args]
}
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 0
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The timer passes no clock edge through a gate whose enable is held at 1, so the registers behind
# the gates would have no arrival in scan shift. Every gate is open there, so the case analysis on
# the pins named in CHECK_OPEN_GATES is taken off, which leaves the tree's delays as they are.
if {[info exists ::env(CHECK_OPEN_GATES)]} {
  foreach port $::env(CHECK_OPEN_GATES) {
    unset_case_analysis [get_ports $port]
  }
}

# Clock network of each clock, from its source through buffers, inverters and gates
proc clock_network {clock} {
  set sinks {}
  set pins {}
  set frontier {}
  foreach source [get_property $clock sources] {
    lappend frontier [get_nets [get_full_name $source]]
  }
  set seen [dict create]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        lappend pins $pin
        continue
      }
      lappend pins $pin
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend frontier [get_nets -of_objects $output]
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }
  list $sinks $pins
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  # The timer gives a huge value where nothing arrives.
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set out [open $report_file w]
puts $out "corner\t$corner"
puts $out "mode\t$mode"
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [clock_network $clock] sinks pins

  # Insertion and skew at the registers and macros, rising edge
  set late_max ""
  set late_min ""
  set early_min ""
  set latest ""
  set earliest ""
  if {[lindex [$clock waveform] 0] != 0} {
    error "clock_tree: $name does not rise at time 0"
  }
  set arrivals {}
  foreach pin $sinks {
    set late [pin_value $pin arrival_max_rise]
    set early [pin_value $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "clock_tree: no arrival at [get_full_name $pin] of $name"
    }
    lappend arrivals [list $late [get_full_name $pin]]
    if {$late_max eq "" || $late > $late_max} {
      set late_max $late
      set latest [get_full_name $pin]
    }
    if {$late_min eq "" || $late < $late_min} {
      set late_min $late
      set earliest [get_full_name $pin]
    }
    if {$early_min eq "" || $early < $early_min} {
      set early_min $early
    }
  }
  if {![llength $sinks]} {
    puts $out "clock\t$name\tsinks\t0"
    continue
  }
  puts $out [format "clock\t%s\tsinks\t%d\tinsertion_min_ps\t%.1f\tinsertion_max_ps\t%.1f\tskew_ps\t%.1f\tlatest\t%s\tearliest\t%s" \
    $name [llength $sinks] $early_min $late_max [expr {$late_max - $late_min}] $latest $earliest]

  # Late arrivals in 10 ps bins, and the sinks at both ends, for the diagnosis of a miss
  set bins [dict create]
  foreach entry $arrivals {
    dict incr bins [expr {int(floor([lindex $entry 0] / 10.0)) * 10}]
  }
  set histogram {}
  foreach bin [lsort -integer [dict keys $bins]] {
    lappend histogram "$bin:[dict get $bins $bin]"
  }
  puts $out "histogram\t$name\t[join $histogram { }]"
  set sorted [lsort -real -index 0 $arrivals]
  foreach entry [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
    puts $out [format "sink\t%s\t%.1f\t%s" $name {*}$entry]
  }

  # Slew at every pin of the tree
  set limit ""
  foreach {limited value} $::clock_slew_limits {
    if {$limited eq $name} {
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  puts $out "slew_limit\t$name\t[expr {$limit eq "" ? "none" : $limit}]"
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slew ""
    foreach property {slew_max_rise slew_max_fall} {
      set value [pin_value $pin $property]
      if {$value ne "" && ($slew eq "" || $value > $slew)} {
        set slew $value
      }
    }
    if {$slew eq ""} {
      error "clock_tree: no slew at [get_full_name $pin] of $name"
    }
    if {$worst eq "" || $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      puts $out [format "slew_over\t%s\t%s\t%.1f" $name [get_full_name $pin] $slew]
    }
  }
  puts $out [format "slew_max\t%s\t%.1f\t%s\tpins\t%d" $name $worst $worst_pin [llength $pins]]
}
close $out
puts "clock_tree: wrote $report_file"
