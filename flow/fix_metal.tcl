# Metal-only ECO on the spare cells: flow/fix.tcl sources this when FIX_METAL is set, and the edits
# of flow/fix_patch.py --spares then take spares instead of new cells

# Spare groups
#
# A spare is free while every input sits on its group's tie net and no output has a load. The
# groups follow the fabric's names (spare_gNN_<cell>_<k>, tie net driven by the group's TIELO).
set metal_pattern {^spare_g([0-9]+)_}
set metal_free [dict create]
set metal_groups [dict create]
set metal_touched {}
set metal_cells [dict create]
set metal_constants {}
set metal_used {}
set metal_notes {}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_free_spare {inst tie_net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne $tie_net} {
        return 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc metal_inventory {} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $::metal_pattern [$inst getName] -> group]} {
      dict lappend members $group $inst
    }
  }
  foreach group [lsort [dict keys $members]] {
    set low ""
    set high ""
    foreach inst [dict get $members $group] {
      set master [[$inst getMaster] getName]
      if {[string match TIELO* $master]} {
        set low [[tie_output $inst] getNet]
      } elseif {[string match TIEHI* $master]} {
        set high $inst
      }
    }
    if {$low eq "" || $low eq "NULL" || $high eq ""} {
      error "fix: spare group $group has no tie-low net or no TIEHI"
    }
    set xs {}
    set ys {}
    foreach inst [dict get $members $group] {
      lassign [center_of $inst] x y
      lappend xs $x
      lappend ys $y
    }
    set center [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict set ::metal_groups $group [dict create low [$low getName] high $high center $center]
    foreach inst [lsort -command compare_names [dict get $members $group]] {
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && [is_free_spare $inst [$low getName]]} {
        dict lappend ::metal_free $master [$inst getName]
      }
    }
  }
  set total 0
  foreach master [dict keys $::metal_free] {
    incr total [llength [dict get $::metal_free $master]]
  }
  puts "fix: [dict size $::metal_groups] spare groups, $total free spares"
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc group_of {name} {
  regexp $::metal_pattern $name -> group
  return $group
}

# Nearest free spare of a master to a point, taken off the free list; ties go to the lower name
proc take_spare {master point} {
  if {![dict exists $::metal_free $master] || ![llength [dict get $::metal_free $master]]} {
    error "fix: no free spare $master is left"
  }
  set block [ord::get_db_block]
  set best ""
  foreach name [dict get $::metal_free $master] {
    set here [distance $point [center_of [$block findInst $name]]]
    if {$best eq "" || $here < [lindex $best 1]} {
      set best [list $name $here]
    }
  }
  set name [lindex $best 0]
  dict set ::metal_free $master [lsearch -all -inline -not -exact [dict get $::metal_free $master] $name]
  return $best
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend ::metal_touched [$net getName]
  }
}

# A spare pin leaves its tie net for the given net. The spares and their tie nets are
# don't-touch, which the database also holds against reconnection, so the mark is lifted for the
# move and then put back.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Edits of the patch
proc fix_cell {name master pins near} {
  lappend ::fix_new_cells $name
  dict set ::metal_cells $name [dict create master $master pins $pins kind cell]
  dict set ::fix_near $name $near
}

proc fix_register {name master pins near source} {
  lappend ::fix_new_cells $name
  dict set ::metal_cells $name [dict create master $master pins $pins kind register source $source]
  dict set ::fix_near $name $near
}

proc fix_constant {net level} {
  lappend ::metal_constants [list $net $level]
}

proc fix_remove {inst_name} {
  error "fix: a metal-only ECO removes no cell ($inst_name)"
}

# Mean place of the placed cells on a patch cell's nets, wide nets left out, or "" if none
proc patch_target {pins} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach {pin name} $pins {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $::env(FIX_PLACE_NET_PINS)} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [center_of [$other getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return ""
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Each patch cell takes the nearest free spare of its master, in passes as the new cells of
# release 1.1 are placed, so that a chain of patch cells follows its placed neighbours
proc metal_assign {} {
  set block [ord::get_db_block]
  set done [dict create]
  for {set pass 0} {$pass < 9} {incr pass} {
    foreach name $::fix_new_cells {
      if {[dict exists $done $name]} {
        continue
      }
      set cell [dict get $::metal_cells $name]
      set target [patch_target [dict get $cell pins]]
      if {$target eq ""} {
        if {$pass < 8} {
          continue
        }
        set target [center_of [$block findInst [dict get $::fix_near $name]]]
      }
      lassign [take_spare [dict get $cell master] $target] spare away
      set inst [$block findInst $spare]
      foreach {pin net_name} [dict get $cell pins] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          error "fix: no net $net_name for $name/$pin"
        }
        move_pin [$inst findITerm $pin] $net
      }
      dict set done $name [list $spare $target $away]
      lappend ::metal_used [list $name $spare [dict get $cell master] [group_of $spare] [microns $away] \
        [dict get $cell kind]]
    }
  }
  if {[dict size $done] != [llength $::fix_new_cells]} {
    error "fix: [expr {[llength $::fix_new_cells] - [dict size $done]}] patch cells have no place"
  }
  return $done
}

# Clock trees: buffers and inverters from a source net, not through clock gates
proc tree_nets {source_net} {
  set nets [list $source_net]
  set seen [dict create [$source_net getName] 1]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[tie_output $inst] getNet]
      if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
        dict set seen [$output getName] 1
        lappend nets $output
      }
    }
  }
  return $nets
}

proc source_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name
  if {$kind eq "port"} {
    return [[$block findBTerm $name] getNet]
  }
  set gate [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$gate eq "NULL"} {
    error "fix: no clock gate $name"
  }
  return [[tie_output $gate] getNet]
}

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  expr {[[$inst getMaster] isSequential] && ![string match ICG* $master]}
}

# Leaf nets of the tree under a source: tree nets that clock flops
proc leaf_nets {source} {
  set leaves {}
  foreach net [tree_nets [source_net $source]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked] && [is_flop [$iterm getInst]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Scan flops of the clock domain of a port: through buffers, inverters and clock gates
proc domain_flops {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  set flops {}
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|CKBUF|ICG)} $master]} {
        set output [[tie_output $inst] getNet]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend nets $output
        }
      } elseif {[string match SDF* $master] && [$iterm isClocked]} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc root_port {source} {
  set block [ord::get_db_block]
  lassign $source kind name
  if {$kind eq "port"} {
    return $name
  }
  set net [[[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm CLK] getNet]
  for {set k 0} {$k < 64} {incr k} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
      }
    }
  }
  error "fix: the clock gate $name traces back to no port"
}

# The scan input that a flop's output feeds directly, or ""
proc next_scan_input {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return ""
}

# A new register on its spare flop: the register's name, a clock from the nearest leaf of the tree
# under its source, and a place in the nearest chain of its clock, after a flop that feeds the
# next scan input directly
proc metal_register {name spare source} {
  set block [ord::get_db_block]
  set inst [$block findInst $spare]
  set here [center_of $inst]

  set best ""
  foreach leaf [leaf_nets $source] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked] && [is_flop [$iterm getInst]]} {
        set away [distance $here [center_of [$iterm getInst]]]
        if {$best eq "" || $away < [lindex $best 1]} {
          set best [list $leaf $away]
        }
      }
    }
  }
  if {$best eq ""} {
    error "fix: no leaf of the clock tree under $source"
  }
  set leaf [lindex $best 0]
  move_pin [$inst findITerm CLK] $leaf

  set neighbour ""
  foreach flop [domain_flops [root_port $source]] {
    if {$flop eq $inst || [regexp $::metal_pattern [$flop getName]] || [next_scan_input $flop] eq ""} {
      continue
    }
    set away [distance $here [center_of $flop]]
    if {$neighbour eq "" || $away < [lindex $neighbour 1]} {
      set neighbour [list $flop $away]
    }
  }
  if {$neighbour eq ""} {
    error "fix: no scan flop of the clock of $name to stitch after"
  }
  set flop [lindex $neighbour 0]
  set next [next_scan_input $flop]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${spare}_scan]
    move_pin [$inst findITerm QN] $output
  }
  move_pin [$inst findITerm SE] [[$flop findITerm SE] getNet]
  move_pin [$inst findITerm SI] [[$flop findITerm QN] getNet]
  move_pin $next $output

  $inst rename $name
  lappend ::metal_notes [format "register %s on %s (group %s): clock from %s at %.1f um, scan after %s into %s/SI" \
    $name $spare [group_of $spare] [$leaf getName] [microns [lindex $best 1]] [$flop getName] \
    [[$next getInst] getName]]
}

# Constants: each pin from the tie cell of the group nearest to it
proc metal_constants {} {
  set block [ord::get_db_block]
  foreach item $::metal_constants {
    lassign $item name level
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "fix: no constant net $name"
    }
    foreach iterm [$net getITerms] {
      set here [center_of [$iterm getInst]]
      set best ""
      foreach group [dict keys $::metal_groups] {
        set away [distance $here [dict get $::metal_groups $group center]]
        if {$best eq "" || $away < [lindex $best 1]} {
          set best [list $group $away]
        }
      }
      set group [lindex $best 0]
      if {$level} {
        set tie [dict get $::metal_groups $group high]
        set tie_net [[tie_output $tie] getNet]
        if {$tie_net eq "NULL"} {
          set tie_net [odb::dbNet_create $block spare_g${group}_hi]
          move_pin [tie_output $tie] $tie_net
        }
      } else {
        set tie_net [$block findNet [dict get $::metal_groups $group low]]
      }
      move_pin $iterm $tie_net
      lappend ::metal_notes [format "constant %d to %s/%s from group %s at %.1f um" $level \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $group [microns [lindex $best 1]]]
    }
    odb::dbNet_destroy $net
  }
}

# Wires of every net, as the database encodes them
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set data {}
      set length [$wire length]
      for {set k 0} {$k < $length} {incr k} {
        lappend data [$wire getOpcode $k] [$wire getData $k]
      }
      dict set signatures [$net getName] [join $data]
    }
  }
  return $signatures
}

proc moved_nets {before after} {
  set moved {}
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend moved $name
    }
  }
  return $moved
}

# Timing endpoints behind the given nets: data pins of the flops and macros that they reach
# through logic, and for a clock net the data pins of its flops and what those flops launch
proc endpoints_behind {names} {
  set block [ord::get_db_block]
  set ends [dict create]
  set queue {}
  set seen [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend queue $net
      dict set seen $name 1
    }
  }
  for {set k 0} {$k < [llength $queue] && $k < 200000} {incr k} {
    foreach iterm [[lindex $queue $k] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set launch 0
      if {[$master isSequential] || [$master isBlock]} {
        if {[$iterm isClocked]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && ![$other isClocked] && [$other getNet] ne "NULL"} {
              dict set ends "[$inst getName]/[[$other getMTerm] getName]" 1
            }
          }
          set launch 1
        } else {
          dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" 1
        }
        if {!$launch} {
          continue
        }
      }
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {[$other isOutputSignal] && $net ne "NULL" && ![dict exists $seen [$net getName]]} {
          dict set seen [$net getName] 1
          lappend queue $net
        }
      }
    }
  }
  return $ends
}

# Data pins of flops and macros on the nets that the patch rewired, tie nets aside
proc patch_endpoints {names} {
  set block [ord::get_db_block]
  set pins {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [is_tie_net $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock]) && ![$iterm isClocked]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc write_list {file items} {
  set out [open $file w]
  puts $out [join [lsort -unique $items] "\n"]
  close $out
}

# Hold misses among the given endpoints, worst first, as {pin slack}
proc hold_misses {ends margin} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    if {[dict exists $ends $pin]} {
      lappend misses [list $pin [expr {[$path_end slack] * 1e12}]]
    }
  }
  lsort -real -index 1 $misses
}

proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  read_spef $spef
}

proc clear_and_route {names drc_report} {
  set block [ord::get_db_block]
  set cleared 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "fix: wires of $cleared nets cleared"
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

# Slew: a net that the patch loaded past its slew limit keeps its own loads, and the spare pins
# that the patch put on it move behind the free spare buffer nearest to its driver, which then
# drives the long wire out to them. Those nets are routed again, in rounds.
proc metal_slew {folder rounds} {
  set block [ord::get_db_block]
  set buffer_master [lindex [lsort [lsearch -all -inline -glob [dict keys $::metal_free] BUFx4_*]] 0]
  set report [open $folder/slew.rpt w]
  puts $report "Slew limits on the nets that the ECO rewired"
  for {set round 1} {1} {incr round} {
    extract_and_read $folder/slew_$round.spef
    set patched [lsort -unique [concat $::fix_touched_nets $::metal_touched]]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set over [dict create]
    foreach line [split $text "\n"] {
      if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin_name slack]} {
        continue
      }
      set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
      if {$net ne "NULL" && [lsearch -exact $patched [$net getName]] >= 0} {
        dict lappend over [$net getName] [list $pin_name $slack]
      }
    }
    puts $report "round $round: [dict size $over] rewired nets over their slew limit"
    dict for {name pins} $over {
      puts $report [format "  %-40s %d pins, worst %s ps" $name [llength $pins] [lindex [lsort -real -index 1 $pins] 0 1]]
    }
    if {![dict size $over]} {
      break
    }
    if {$round > $rounds} {
      close $report
      error "fix: [dict size $over] rewired nets still over their slew limit after $rounds rounds"
    }

    global_route -start_incremental
    set first [llength $::metal_touched]
    foreach name [lsort [dict keys $over]] {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        close $report
        error "fix: $name is over its slew limit and has no driving cell"
      }
      set spare_pins {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp $::metal_pattern [[$iterm getInst] getName]]} {
          lappend spare_pins $iterm
        }
      }
      if {![llength $spare_pins] || $buffer_master eq ""} {
        close $report
        error "fix: $name is over its slew limit with no spare load or spare buffer to move them behind"
      }
      lassign [take_spare $buffer_master [center_of [$driver getInst]]] spare away
      set buffer [$block findInst $spare]
      set far [odb::dbNet_create $block ${spare}_slew]
      move_pin [$buffer findITerm A] $net
      move_pin [$buffer findITerm Y] $far
      foreach iterm $spare_pins {
        move_pin $iterm $far
      }
      lappend ::metal_used [list slew $spare $buffer_master [group_of $spare] [microns $away] repeater]
      puts $report [format "  %s: %s (group %s, %.1f um from the driver) drives %d spare pins" $name $spare \
        [group_of $spare] [microns $away] [llength $spare_pins]]
    }
    clear_and_route [lrange $::metal_touched $first end] $folder/drc_slew_$round.rpt
  }
  close $report
}

# Hold: a miss among the endpoints behind the changed and moved nets gets a spare delay cell of
# the nearest group spliced in before the endpoint, and those nets are routed again, in rounds
proc metal_hold {folder wires_before margin rounds} {
  set block [ord::get_db_block]
  set report [open $folder/hold.rpt w]
  puts $report "Hold target $margin ps at the endpoints behind the nets that the ECO rewired or whose wires moved"
  for {set round 1} {1} {incr round} {
    extract_and_read $folder/hold_$round.spef
    set ends [endpoints_behind [lsort -unique [concat $::fix_touched_nets $::metal_touched \
      [moved_nets $wires_before [wire_signatures]]]]]
    set misses [hold_misses $ends $margin]
    puts $report "round $round: [dict size $ends] endpoints checked, [llength $misses] under the target"
    foreach miss $misses {
      puts $report [format "  %-60s %6.1f ps" {*}$miss]
    }
    if {![llength $misses]} {
      break
    }
    if {$round > $rounds} {
      close $report
      error "fix: [llength $misses] hold misses left after $rounds rounds of spare delay cells"
    }

    # The delay cell of the group nearest to the endpoint: the shortest that covers the miss,
    # else the longest left
    global_route -start_incremental
    set first [llength $::metal_touched]
    foreach miss $misses {
      lassign $miss pin slack
      set short [expr {$margin - $slack}]
      set choices [expr {$short <= $::env(FIX_METAL_HB1_PS) ? {HB1 HB2 HB4} :
                         $short <= $::env(FIX_METAL_HB2_PS) ? {HB2 HB4 HB1} : {HB4 HB2 HB1}}]
      regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
      set inst [$block findInst $inst_name]
      set iterm [$inst findITerm $pin_name]
      set here [center_of $inst]
      set taken ""
      foreach kind $choices {
        set master [lindex [lsearch -all -inline -glob [dict keys $::metal_free] ${kind}xp67_*] 0]
        if {$master ne "" && [llength [dict get $::metal_free $master]]} {
          set taken [take_spare $master $here]
          break
        }
      }
      if {$taken eq ""} {
        close $report
        error "fix: no spare delay cell is left for $pin"
      }
      lassign $taken spare away
      set delay [$block findInst $spare]
      set old [$iterm getNet]
      set net [odb::dbNet_create $block ${spare}_hold]
      move_pin [$delay findITerm A] $old
      move_pin [$delay findITerm Y] $net
      move_pin $iterm $net
      lappend ::metal_used [list hold $spare [[$delay getMaster] getName] [group_of $spare] [microns $away] delay]
      puts $report [format "  %s takes %s (group %s, %.1f um) for %.1f ps" $pin $spare [group_of $spare] \
        [microns $away] $short]
    }
    clear_and_route [lrange $::metal_touched $first end] $folder/drc_hold_$round.rpt
  }
  close $report
  return [dict size $ends]
}

# Timing of the new paths: through each spare that the patch uses, and at each endpoint that
# it made or rewired, setup at SS with scan_en at 0, hold at FF and SS with it free
proc slack_of {delay scene args} {
  set found [find_timing_paths {*}$args -path_delay $delay -scenes $scene]
  if {![llength $found]} {
    return "-"
  }
  format %.1f [expr {[[lindex $found 0] slack] * 1e12}]
}

proc metal_new_timing {file pins} {
  set block [ord::get_db_block]
  set out [open $file w]
  set scan_enable [get_ports $::env(SCAN_ENABLE)]
  puts $out [format "%-40s %-26s %10s %10s %10s" "patch cell" spare "setup SS" "hold FF" "hold SS"]
  set worst ""
  foreach item $::metal_used {
    lassign $item name spare
    # a register's spare carries the register's name by now
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set_case_analysis 0 $scan_enable
    set setup [slack_of max slow -through $output]
    unset_case_analysis $scan_enable
    puts $out [format "%-40s %-26s %10s %10s %10s" $name $spare $setup [slack_of min fast -through $output] \
      [slack_of min slow -through $output]]
  }
  puts $out ""
  puts $out [format "%-64s %10s %10s %10s" endpoint "setup SS" "hold FF" "hold SS"]
  foreach pin [lsort -unique $pins] {
    set_case_analysis 0 $scan_enable
    set setup [slack_of max slow -to [get_pins $pin]]
    unset_case_analysis $scan_enable
    puts $out [format "%-64s %10s %10s %10s" $pin $setup [slack_of min fast -to [get_pins $pin]] \
      [slack_of min slow -to [get_pins $pin]]]
  }
  close $out
}

proc metal_report {file} {
  set out [open $file w]
  puts $out [format "%-36s %-26s %-22s %5s %9s" "patch cell" spare master group "um away"]
  set by_master [dict create]
  foreach item $::metal_used {
    lassign $item name spare master group away kind
    puts $out [format "%-36s %-26s %-22s %5s %9.1f" $name $spare $master $group $away]
    dict lappend by_master $master $away
  }
  puts $out ""
  puts $out [format "%-22s %6s %9s %9s" master used "mean um" "max um"]
  foreach master [lsort [dict keys $by_master]] {
    set aways [dict get $by_master $master]
    puts $out [format "%-22s %6d %9.1f %9.1f" $master [llength $aways] \
      [expr {[tcl::mathop::+ {*}$aways] / [llength $aways]}] [tcl::mathfunc::max {*}$aways]]
  }
  puts $out ""
  foreach note $::metal_notes {
    puts $out $note
  }
  close $out
}

# Base layers: every instance keeps its master, place and orientation
proc base_layers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  lsort $cells
}
