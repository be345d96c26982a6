# Scan: flops swapped for scan flops, then chains stitched by location after a first placement

source flow/common.tcl
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  error "scan: no net $::env(SCAN_ENABLE)"
}

# Swap
#
# A scan flop has two more pins, which the database refuses to swap in place, so each
# register is made again under its own name with its connections.
proc rebuild {inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

set scan_flops {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set inst [rebuild $inst [$db findMaster $twin]]
    [$inst findITerm SE] connect $scan_enable
    lappend scan_flops $inst
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend unknown "[$inst getName] ([$master getName])"
  }
}
if {[llength $unknown]} {
  error "scan: no scan twin for [llength $unknown] registers: [join [lrange $unknown 0 9] {, }]"
}
global_connect
puts "scan: [llength $scan_flops] flops swapped"

# First placement, for the chain order only
global_placement -density $::env(PLACE_DENSITY)

# Clock of each register, traced back through buffers and clock gates to a port
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domain [dict create]
set chains_of [dict create clk $::env(SCAN_CHAINS_CLK) ring_clk $::env(SCAN_CHAINS_RING_CLK)]
set members [dict create]
foreach inst $scan_flops {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_of $clock]} {
    error "scan: [$inst getName] is clocked by '$clock', which has no chains"
  }
  dict set domain $inst $clock
  dict lappend members $clock $inst
}

# Register or port behind a data net, through buffers and inverters
proc data_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A register that samples another clock's register or an asynchronous input is the first
# stage of a synchronizer. It never ends a chain, because its output then reaches a port.
set first_stage [dict create]
foreach inst $scan_flops {
  set from [data_source [[$inst findITerm D] getNet]]
  if {$from in $::env(SCAN_ASYNC_INPUTS) || ([dict exists $domain $from] && [dict get $domain $from] ne [dict get $domain $inst])} {
    dict set first_stage $inst 1
  }
}
puts "scan: [dict size $first_stage] synchronizer first stages"

# Chain order
#
# The registers of a clock are cut by x into one strip per chain, equal in count. Each
# strip is walked in lanes about 4 um wide, up one lane and down the next.
proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts} {
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [centre $inst] 0]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set lanes [expr {max(1, int(round(($x_max - $x_min) / 4.0)))}]
  set lane_width [expr {max(1e-3, ($x_max - $x_min) / $lanes)}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set lane [expr {min($lanes - 1, int(($x - $x_min) / $lane_width))}]
    lappend keyed [list $lane [expr {$lane % 2 ? -$y : $y}] $inst]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $entry 2 }
}

set chains {}
foreach clock [lsort [dict keys $chains_of]] {
  set count [dict get $chains_of $clock]
  set insts [dict get $members $clock]
  set keyed [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]
  set sorted [lmap entry [lsort -index 0 -real $keyed] { lindex $entry 1 }]
  set total [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set chain [serpentine [lrange $sorted $first $last]]
    set tail [llength $chain]
    while {$tail > 0 && [dict exists $first_stage [lindex $chain $tail-1]]} {
      incr tail -1
    }
    if {$tail == 0} {
      error "scan: a chain of $clock holds only synchronizer first stages"
    }
    set chain [concat [lrange $chain 0 $tail-2] [lrange $chain $tail end] [list [lindex $chain $tail-1]]]
    lappend chains [list $clock $chain]
  }
}

# Stitch
#
# Chains on clk take scan_in/scan_out 0 upward; the ring_clk chain takes the last pair.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc reader_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Drops the cells that only held a scan output low, once nothing reads them
proc sweep {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [reader_count $net] == 0} {
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set net $next
  }
}

file mkdir $::env(BUILD)/scan
set report [open $::env(BUILD)/scan/chains.txt w]
set index 0
set order [concat [lsearch -all -inline -index 0 $chains clk] [lsearch -all -inline -index 0 $chains ring_clk]]
foreach entry $order {
  lassign $entry clock chain
  set scan_in [port_net "scan_in\[$index\]"]
  set scan_out [port_net "scan_out\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    sweep $old
  }
  puts $report "chain $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  incr index
}
close $report
puts "scan: [llength $order] chains stitched"

save_stage scan
