# Clock trees, scan enable tree and repair behind the tree

source flow/common.tcl
load_stage place

# scan_en is left free, so that the repair below builds its tree.
read_constraints 1
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire estimate is about 2.5 times the resistance of M5, where the trunks run.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]

# SRAM clock pins off the tree
#
# The tree builder balances macros on a tree of their own, which clocks them well before the
# registers that feed them. Their pins are taken off now and hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach port [get_lib_pins */[$master getName]/*] {
    if {![get_property $port is_register_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $port name]]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Trees
#
# CTS_ARGS carries the tree builder's own bounds on skew and slew.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_ARGS)

# Macro clock pins on the register tree
#
# Each macro gets a buffer of its own, driven from the net above the nearest leaf buffer of its
# clock, so that it sees the same number of stages as the registers there. The buffer is a strong
# one, because the rows nearest a pin can be 40 um away up the channel, and a leaf's own cell
# gave 98 ps of slew at the pin there.
proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers of a clock: buffers that drive register clock pins, reached from the clock's own
# net through buffers and an even number of inverters, never through a gate
proc leaf_buffers {source_net} {
  set leaves {}
  set stack [list [list $source_net 0]]
  while {[llength $stack]} {
    set stack [lassign $stack entry]
    lassign $entry net inverted
    set feeds_registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        set feeds_registers 1
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName] -> kind]} {
        set output [[$inst getFirstOutput] getNet]
        lappend stack [list $output [expr {$kind eq "BUF" ? $inverted : !$inverted}]]
      }
    }
    set driver [$net getFirstOutput]
    if {$feeds_registers && !$inverted && $driver ne "NULL" \
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

set macro_buffers 0
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  set source_net [$block findNet $net_name]
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf [leaf_buffers $source_net] {
    lassign [centre_of [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer of $net_name for [[$iterm getInst] getName]"
  }

  # The fakeregfile has two clock pins on one clock, and they share a buffer.
  set inst [$iterm getInst]
  set name "[$inst getName]_clock_buffer"
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    set parent [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_MACRO_BUFFERS) 0]] $name]
    set output [odb::dbNet_create $block "[$inst getName]_clock"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer getFirstOutput] connect $output
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr macro_buffers
  }
  $iterm connect [[$buffer getFirstOutput] getNet]
  puts [format "cts: %s on %s, leaf %s %.1f um away" [$inst getName] [$nearest getName] \
    [[$nearest getMaster] getName] [microns $best]]
}
global_connect
detailed_placement
puts "cts: $macro_buffers macro clock buffers"

# Scan enable tree, and slew and load repair
#
# With the test pins free, scan_en is an ordinary input with one load on every scan flop, which
# the repair buffers as a tree.
estimate_parasitics -placement
repair_design

set buffers 0
set largest 0
set stack [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
while {[llength $stack]} {
  set stack [lassign $stack net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      incr buffers
      lappend stack [[$inst getFirstOutput] getNet]
    }
  }
  set largest [expr {max($largest, $loads)}]
}
puts "cts: $::env(SCAN_ENABLE) tree of $buffers buffers, largest fanout $largest"

# Port budgets follow the tree from here on. Setup is repaired with scan_en held at 0, as
# sign-off's functional mode times it: free, its tree of some 15 levels would be timed against
# the core period, which only the 10 ns shift mode asks of it.
set ::clock_tree_built 1
read_constraints 0
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair on the built tree
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

save_stage cts

# Reports
set folder $::env(BUILD)/cts
report_cts -out_file $folder/cts.rpt
report_clock_skew -digits 1 > $folder/clock.rpt
report_clock_skew -hold -digits 1 >> $folder/clock.rpt
report_clock_latency -digits 1 >> $folder/clock.rpt
report_worst_slack -max -digits 1 > $folder/timing.rpt
report_tns -max -digits 1 >> $folder/timing.rpt
report_worst_slack -min -digits 1 >> $folder/timing.rpt
report_tns -min -digits 1 >> $folder/timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $folder/timing.rpt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $folder/worst_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
report_net scan_en >> $folder/electrical.rpt
