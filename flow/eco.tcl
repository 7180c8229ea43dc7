set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/eco $build_dir/route
set_thread_count $thread_count

read_libraries {} {} $repair_corners
read_db $::env(RELEASED_DB)
set ::clock_tree_built 1
read_timing_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_settings
source $::env(ECO_CELLS)
set block [ord::get_db_block]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 101 "the released layout has no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 102 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [escaped $name]]
  }
  return $net
}

# Nets that carry the same signal as the given one, through buffers and inverter pairs, from the root of its tree,
# with their number of loads.
proc same_signal_nets {net} {
  set wanted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [cell_kind [$driver getInst]] eq "other"} {
      break
    }
    if {[cell_kind [$driver getInst]] eq "inverter"} {
      set wanted [expr {1 - $wanted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "buffer"} {
        lappend pending [list [[$inst getFirstOutput] getNet] $parity]
      } elseif {$kind eq "inverter"} {
        lappend pending [list [[$inst getFirstOutput] getNet] [expr {1 - $parity}]]
      }
    }
    if {$parity == $wanted} {
      lappend found [list $net $loads]
    }
  }
  return $found
}

# Distance from a point to the nearest cell on a net.
proc net_distance {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] cell_x cell_y
    set best [expr {min($best, abs($cell_x - $x) + abs($cell_y - $y))}]
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest net of a signal with room for one more load, or the nearest of all where none has room.
proc nearest_with_room {nets x y limit} {
  set best ""
  set best_distance 1e12
  foreach item $nets {
    lassign $item net loads
    if {$loads >= $limit} {
      continue
    }
    set distance [net_distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc set_placement_status {state} {
  global released_status
  set block [ord::get_db_block]
  dict for {name status} $released_status {
    [$block findInst $name] setPlacementStatus [expr {$state eq "locked" ? "LOCKED" : $status}]
  }
}

# RELEASED CELLS
# Every released cell is locked, so that detailed placement moves only the new ones. The fill goes and is placed
# again once the new cells stand.
set fill_masters $fill_cells
set released_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    continue
  }
  dict set released_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
utl::info FLW 103 "[dict size $released_status] released cells locked"

# Incremental global routing follows every change from here on, on the released layers and adjustments.
set_routing_layers -signal $channel_signal_layers
foreach {layer adjustment} [dict get $route_adjustments $design] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NEW CELLS
# Registers are placed as their scan twins, as the flow's scan swap does. The released next state of each changed
# register is read before any connection changes.
set twins [dict create {*}$scan_twins]
set created {}
set released_next {}
foreach record $eco_cells {
  lassign $record kind name master pins
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "released_next_state"} {
      set register [lindex $reference 1]
      dict set released_next $register [pin_net [find_instance $register] D]
    }
  }
}
foreach record $eco_cells {
  lassign $record kind name master pins
  if {$kind eq "register"} {
    if {![dict exists $twins $master]} {
      utl::error FLW 104 "$master has no scan twin"
    }
    set master [dict get $twins $master]
  }
  set library_master [[ord::get_db] findMaster $master]
  if {$library_master eq "NULL"} {
    utl::error FLW 105 "no library has the cell $master"
  }
  set inst [odb::dbInst_create $block $library_master [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 106 "the instance $name could not be created; the name is taken"
  }
  lappend created [list $inst $kind $pins]
}

# CONNECTIONS
# New nets and released data nets are connected at once. Clock, reset and other tree-driven inputs wait for the
# placement, which chooses the nearest net of their signal with room.
set deferred {}
set changed_nets {}
foreach item $created {
  lassign $item inst kind pins
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 107 "[$inst getName] has no pin $pin"
    }
    set rest [lassign $reference type]
    switch $type {
      new {
        $iterm connect [new_net [lindex $rest 0]]
      }
      register {
        set net [pin_net [find_instance [lindex $rest 0]] [lindex $rest 1]]
        if {[llength [same_signal_nets $net]] > 1 || [llength [$net getITerms]] >= 8} {
          lappend deferred [list $iterm $net]
        } else {
          $iterm connect $net
          lappend changed_nets $net
        }
      }
      shared {
        lappend deferred [list $iterm [pin_net [find_instance [lindex $rest 0]] [lindex $rest 1]]]
      }
      port {
        set bterm [$block findBTerm [lindex $rest 0]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          utl::error FLW 108 "the released layout has no connected port [lindex $rest 0]"
        }
        lappend deferred [list $iterm [$bterm getNet]]
      }
      released_next_state {
        set net [dict get $released_next [lindex $rest 0]]
        $iterm connect $net
        lappend changed_nets $net
      }
      next_state {
        set net [new_net [lindex $rest 1]]
        $iterm connect $net
        set d [[find_instance [lindex $rest 0]] findITerm D]
        $d disconnect
        $d connect $net
      }
      default {
        utl::error FLW 109 "unknown connection $reference of [$inst getName]"
      }
    }
  }
}

# FIRST PLACES
# Each new cell starts at the middle of the released cells and ports that it connects to, found through its new
# neighbours where it has none of its own, and is then legalized around the locked cells.
set anchors {}
foreach item $created {
  lassign $item inst
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $released_status [$other_inst getName]]} {
        lappend points [centre $other_inst]
      }
    }
  }
  foreach deferral $deferred {
    lassign $deferral iterm net
    if {[$iterm getInst] eq $inst && [[$iterm getMTerm] getName] ni {CLK RESET_B}} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend points [centre [$driver getInst]]
      }
    }
  }
  dict set anchors $inst $points
}
proc middle {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set positions {}
foreach item $created {
  lassign $item inst
  set points [dict get $anchors $inst]
  if {[llength $points] > 0} {
    dict set positions $inst [middle $points]
  }
}
set start [middle [dict values $positions]]
foreach item $created {
  lassign $item inst
  if {![dict exists $positions $inst]} {
    dict set positions $inst $start
  }
}
for {set round 0} {$round < 100} {incr round} {
  foreach item $created {
    lassign $item inst
    if {[llength [dict get $anchors $inst]] > 0} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $positions $other_inst]} {
          lappend points [dict get $positions $other_inst]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set positions $inst [middle $points]
    }
  }
}
dict for {inst position} $positions {
  lassign $position x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# TREE-DRIVEN INPUTS
# Each takes the nearest net of its signal with room for a load, within the cells' fanout limit of 8. Clock pins take
# leaf nets of the tree only, so that every new register sits at the depth of its neighbours. Where no leaf with room
# lies near, a new leaf buffer, like its nearest sibling and on the same parent, drives the new registers there.
set fanout_limit $cts_cluster_size
set leaf_reach [dbu 100.0]

proc is_leaf {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  return [expr {[llength $loads] > 0 && [lsearch -exact [lmap inst $loads {cell_kind $inst}] buffer] < 0
                && [lsearch -exact [lmap inst $loads {cell_kind $inst}] inverter] < 0}]
}


# A new branch: a copy of the driver of the nearest net of the signal, on that driver's input where it has room.
proc add_branch {net candidates x y} {
  global fanout_limit branches changed_nets
  set block [ord::get_db_block]
  set root [[lindex [same_signal_nets $net] 0 0] getName]
  foreach item [lsort -real -index 2 [lmap item $candidates {list {*}$item [net_distance [lindex $item 0] $x $y]}]] {
    set sibling [[lindex $item 0] getFirstOutput]
    if {$sibling eq "NULL" || [cell_kind [$sibling getInst]] eq "other"} {
      continue
    }
    set sibling [$sibling getInst]
    set parent [[$sibling findITerm A] getNet]
    if {[llength [lmap i [$parent getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]] >= $fanout_limit} {
      continue
    }
    set index [llength $branches]
    set name [expr {[string match clk* $root] ? "clkbuf_eco1_leaf_${index}_$root" : "eco1_branch_${index}_$root"}]
    set buffer [odb::dbInst_create $block [$sibling getMaster] [escaped $name]]
    [$buffer findITerm A] connect $parent
    set branch [new_net [expr {[string match clk* $root] ? "clknet_eco1_leaf_${index}_$root" : "eco1_branch_${index}_$root"}]]
    [$buffer getFirstOutput] connect $branch
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend branches $buffer
    lappend changed_nets $parent
    utl::info FLW 111 "new branch $name on [$parent getName], like [$sibling getName]"
    return $branch
  }
  return ""
}

set branches {}
foreach deferral $deferred {
  lassign $deferral iterm net
  lassign [centre [$iterm getInst]] x y
  set candidates [same_signal_nets $net]
  set is_clock [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  if {$is_clock} {
    set candidates [lmap item $candidates {expr {[is_leaf [lindex $item 0]] ? $item : [continue]}}]
  }
  set chosen [nearest_with_room $candidates $x $y $fanout_limit]
  if {$chosen eq "" || ($is_clock && [net_distance $chosen $x $y] > $leaf_reach)} {
    set chosen [add_branch $net $candidates $x $y]
  }
  if {$chosen eq ""} {
    utl::error FLW 110 "no net of [$net getName] has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $chosen
  lappend changed_nets $chosen
}
if {[llength $branches] > 0} {
  detailed_placement
}

# SCAN
# The new registers join a chain of their clock after the nearest chain register whose output has room, first
# stages of synchronizers just ahead of their second stages. The chains are then traced from the layout.
set chain_file $::env(RELEASED_CHAINS)
set chains [dict create]
set file [open $chain_file]
while {[gets $file line] >= 0} {
  lassign $line index position clock name
  dict lappend chains $index $name
  dict set chain_clock $index $clock
}
close $file

set groups [dict create]
foreach item $created {
  lassign $item inst kind pins
  if {$kind ne "register"} {
    continue
  }
  set clock [lindex [dict get $pins CLK] 1]
  dict lappend groups $clock $inst
}
dict for {clock registers} $groups {
  set followers [dict create]
  foreach inst $registers {
    foreach pattern $sync_first_stage_patterns {
      if {[string match $pattern [$inst getName]]} {
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set followers $inst [$iterm getInst]
          }
        }
        if {![dict exists $followers $inst]} {
          utl::error FLW 112 "synchronizer stage [$inst getName] drives no second stage"
        }
      }
    }
  }
  set order {}
  foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $registers] {
    if {[lsearch -exact [dict values $followers] $inst] >= 0} {
      continue
    }
    lappend order $inst
    if {[dict exists $followers $inst]} {
      lappend order [dict get $followers $inst]
    }
  }

  # Insertion point: a chain register of the clock, not a first stage nor the last, whose output net has room.
  lassign [centre [lindex $order 0]] x y
  set best ""
  set best_distance 1e12
  dict for {index names} $chains {
    if {[dict get $chain_clock $index] ne $clock} {
      continue
    }
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
      set inst [find_instance [lindex $names $position]]
      set first_stage 0
      foreach pattern $sync_first_stage_patterns {
        if {[string match $pattern [$inst getName]]} {
          set first_stage 1
        }
      }
      set loads [llength [lmap i [[pin_net $inst Q] getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]]
      if {$first_stage || $loads >= $fanout_limit} {
        continue
      }
      lassign [centre $inst] cell_x cell_y
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $index $position]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 113 "no chain register of $clock can take the new registers"
  }
  lassign $best index position
  set names [dict get $chains $index]
  set previous [pin_net [find_instance [lindex $names $position]] Q]
  set next [[find_instance [lindex $names [expr {$position + 1}]]] findITerm SCD]
  lappend changed_nets $previous [$next getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    lassign [centre $inst] x y
    set enable [nearest_with_room [same_signal_nets [[$block findBTerm scan_en] getNet]] $x $y $fanout_limit]
    if {$enable eq ""} {
      utl::error FLW 114 "no scan enable net has room for [$inst getName]"
    }
    [$inst findITerm SCE] connect $enable
    lappend changed_nets $enable
    set previous [pin_net $inst Q]
  }
  $next disconnect
  $next connect $previous
  set names [linsert $names [expr {$position + 1}] {*}[lmap inst $order {string map {\\ {}} [$inst getName]}]]
  dict set chains $index $names
  utl::info FLW 115 "[llength $order] registers on $clock join chain $index after position $position"
}

# Chains traced from scan_in through each register's scan input, against the expected order.
set file [open $build_dir/eco/scan_chains.txt w]
dict for {index names} $chains {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set position 0
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      foreach item [same_signal_nets $net] {
        set loads [lmap iterm [[lindex $item 0] getITerms] {expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]
        if {[llength $loads] > 0} {
          break
        }
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {$name ne [lindex $names $position]} {
      utl::error FLW 116 "chain $index position $position holds $name where [lindex $names $position] belongs"
    }
    puts $file "$index $position [dict get $chain_clock $index] $name"
    incr position
    set net [pin_net $inst Q]
  }
  if {$position != [llength $names]} {
    utl::error FLW 117 "chain $index traces $position registers of [llength $names]"
  }
}
close $file

check_placement
set_placement_status released
save_stage $build_dir/eco $design
set_placement_status locked
utl::info FLW 118 "[llength $created] new cells and [llength $branches] branch buffers placed"

# TIMING ON PLACED NEW CELLS
estimate_parasitics -placement
foreach row [write_timing_table $build_dir/eco/timing_placed.rpt $repair_corners] {
  utl::warn FLW 119 "placed ECO timing misses: $row"
}

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
lassign [split $channel_signal_layers -] bottom_layer top_layer
set rerouted 0
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 120 "$rerouted released nets lose their wires"
global_route -end_incremental
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
global_connect

# ANTENNAS
set antennas [check_antennas -report_file $build_dir/route/antennas.rpt]
set rounds 0
while {$antennas > 0 && $rounds < $antenna_rounds} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement
  detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  global_connect
  set antennas [check_antennas -report_file $build_dir/route/antennas.rpt]
  incr rounds
  utl::info FLW 121 "$antennas antenna violations left after repair round $rounds"
}

set_placement_status released
check_macros
check_supplies
save_stage $build_dir/route $design
