set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/eco $build_dir/route
set_thread_count $thread_count

# A top reads its partition's abstract and timing views before its database.
if {[info exists ::env(PARTITION_LEF)]} {
  read_libraries [list $::env(PARTITION_LEF)] [list $::env(PARTITION_LIB)] $repair_corners
} else {
  read_libraries {} {} $repair_corners
}
read_db $::env(RELEASED_DB)
set ::clock_tree_built 1
read_timing_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_settings
set eco_views {}
set eco_removals {}
source $::env(ECO_CELLS)
set block [ord::get_db_block]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco1"}]
set signal_layers [expr {$design eq "sync_channel" ? $channel_signal_layers : $top_signal_layers}]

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

# The root of a signal's tree of buffers and inverters, and the signal's parity against it.
proc signal_root {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [cell_kind [$driver getInst]] eq "other"} {
      break
    }
    if {[cell_kind [$driver getInst]] eq "inverter"} {
      set parity [expr {1 - $parity}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $parity]
}

# Nets that carry the same signal as the given one, through buffers and inverter pairs, from the root of its tree,
# with their number of loads.
proc same_signal_nets {net} {
  lassign [signal_root $net] net wanted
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

# A clock trunk is kept from the repairs, but takes new sinks.
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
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
set_routing_layers -signal $signal_layers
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
set lost_loads {}
set removed_nets {}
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
        lappend lost_loads [[$d getNet] getName]
        lappend removed_nets [[$d getNet] getName]
        $d disconnect
        $d connect $net
      }
      default {
        utl::error FLW 109 "unknown connection $reference of [$inst getName]"
      }
    }
  }
}

# VIEWS
# A view takes over the loads of a released signal that its patterns name, through the signal's buffers and
# inverters, scan inputs aside. Loads that see the signal inverted take the view through a new inverter.
proc literal_match {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

proc signal_loads {net} {
  lassign [signal_root $net] net parity
  set found {}
  set pending [list [list $net $parity]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "buffer"} {
        lappend pending [list [[$inst getFirstOutput] getNet] $parity]
      } elseif {$kind eq "inverter"} {
        lappend pending [list [[$inst getFirstOutput] getNet] [expr {1 - $parity}]]
      } else {
        lappend found [list $iterm $parity]
      }
    }
  }
  return $found
}

set view_inverters 0
foreach view $eco_views {
  lassign $view net_name source pin include exclude
  set view_net [new_net $net_name]
  set inverse ""
  set taken 0
  foreach item [signal_loads [pin_net [find_instance $source] $pin]] {
    lassign $item iterm parity
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $released_status [$inst getName]] || [[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    set wanted 0
    foreach pattern $include {
      if {[literal_match $pattern $name]} {
        set wanted 1
      }
    }
    foreach pattern $exclude {
      if {[literal_match $pattern $name]} {
        set wanted 0
      }
    }
    if {!$wanted} {
      continue
    }
    if {$parity} {
      if {$inverse eq ""} {
        incr view_inverters
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] \
                        [escaped "${eco_name}_view_inverter_$view_inverters"]]
        [$inverter findITerm A] connect $view_net
        set inverse [new_net "${eco_name}_view_inverse_$view_inverters"]
        [$inverter findITerm Y] connect $inverse
        lappend created [list $inverter logic {}]
      }
      set target $inverse
    } else {
      set target $view_net
    }
    lappend lost_loads [[$iterm getNet] getName]
    lappend removed_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $target
    incr taken
  }
  if {$taken == 0} {
    utl::error FLW 122 "the view $net_name takes no load of $source/$pin"
  }
  lappend changed_nets $view_net
  if {$inverse ne ""} {
    lappend changed_nets $inverse
  }
  utl::info FLW 123 "$net_name takes $taken loads of $source/$pin"
}

# A tie cell drives one load, from beside it.
global tie_cells
set ties {}
foreach item $created {
  lassign $item inst
  if {[string match $tie_cells [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
foreach tie $ties {
  set output [$tie getFirstOutput]
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set copy 0
  foreach iterm [lrange $loads 1 end] {
    incr copy
    set name "[string map {\\ {}} [$tie getName]]_$copy"
    set inst [odb::dbInst_create $block [$tie getMaster] [escaped $name]]
    set net [new_net "[string map {\\ {}} [[$output getNet] getName]]_$copy"]
    [$inst findITerm [[$output getMTerm] getName]] connect $net
    $iterm disconnect
    $iterm connect $net
    lappend created [list $inst logic {}]
  }
}

# REMOVALS
# A replaced register leaves its chain, its successor taking its scan input, and every released cell that no
# longer drives a load goes, back to the registers.
set removed_names {}
foreach name $eco_removals {
  set inst [find_instance $name]
  set q [pin_net $inst Q]
  set scan_in [pin_net $inst SCD]
  foreach item [signal_loads $q] {
    lassign $item iterm parity
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      utl::error FLW 124 "$name still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  lappend changed_nets $scan_in
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend lost_loads [[$iterm getNet] getName]
      lappend removed_nets [[$iterm getNet] getName]
    }
  }
  dict unset released_status [$inst getName]
  odb::dbInst_destroy $inst
  lappend removed_names $name
}
set pending [lsort -unique $lost_loads]
set dropped 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net_name]
  set net [$block findNet [escaped $net_name]]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![dict exists $released_status [$inst getName]] || [[$inst getMaster] isBlock]
      || [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          set busy 1
        }
      }
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend pending [[$iterm getNet] getName]
      lappend removed_nets [[$iterm getNet] getName]
    }
  }
  dict unset released_status [$inst getName]
  odb::dbInst_destroy $inst
  incr dropped
}
utl::info FLW 125 "[llength $removed_names] registers replaced and $dropped released cells without loads removed"

# FIRST PLACES
# Each new cell starts at the middle of the released cells and ports that it connects to, found through its new
# neighbours where it has none of its own, and is then legalized around the locked cells. Macros and partitions are
# no anchors: a net to all four partitions would put its driver in the middle of the die, far from its clock tree.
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
      if {[dict exists $released_status [$other_inst getName]] && ![[$other_inst getMaster] isBlock]} {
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

# A leaf drives registers, and no buffer, inverter or partition.
proc is_leaf {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set masters [lmap inst $loads {[$inst getMaster] getName}]
  return [expr {[llength $loads] > 0 && [lsearch -exact [lmap inst $loads {cell_kind $inst}] buffer] < 0
                && [lsearch -exact [lmap inst $loads {cell_kind $inst}] inverter] < 0
                && [lsearch -regexp $masters {^sg13g2_s?df}] >= 0
                && [lsearch -exact [lmap inst $loads {[$inst getMaster] isBlock}] 1] < 0}]
}


# A new branch: a copy of the driver of the nearest net of the signal, on that driver's input where it has room.
proc add_branch {net candidates x y} {
  global fanout_limit branches changed_nets eco_name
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
    set name [expr {[string match clk* $root] ? "clkbuf_${eco_name}_leaf_${index}_$root" : "${eco_name}_branch_${index}_$root"}]
    set buffer [odb::dbInst_create $block [$sibling getMaster] [escaped $name]]
    connect_kept [$buffer findITerm A] $parent
    set branch [new_net [expr {[string match clk* $root] ? "clknet_${eco_name}_leaf_${index}_$root" : "${eco_name}_branch_net_${index}_$root"}]]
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

# Where every net of a data signal is full, a new buffer on the nearest one takes over its load nearest to the new
# pin, and drives both.
proc split_load {candidates x y} {
  global branches changed_nets eco_name
  set block [ord::get_db_block]
  set best ""
  foreach item [lsort -real -index 2 [lmap item $candidates {list {*}$item [net_distance [lindex $item 0] $x $y]}]] {
    set net [lindex $item 0]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE} ? $iterm : [continue]}}]
    if {[llength $loads] > 0} {
      set best $net
      break
    }
  }
  if {$best eq ""} {
    return ""
  }
  set nearest ""
  set nearest_distance 1e12
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  set index [llength $branches]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] [escaped "${eco_name}_split_$index"]]
  set split [new_net "${eco_name}_split_net_$index"]
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $split
  $nearest disconnect
  $nearest connect $split
  lassign [centre [$nearest getInst]] load_x load_y
  $buffer setLocation [expr {int(($load_x + $x) / 2)}] [expr {int(($load_y + $y) / 2)}]
  $buffer setPlacementStatus PLACED
  lappend branches $buffer
  lappend changed_nets $best $split
  utl::info FLW 126 "new buffer ${eco_name}_split_$index on [$best getName] drives [[$nearest getInst] getName]"
  return $split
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
  if {$chosen eq "" && !$is_clock} {
    set chosen [split_load $candidates $x $y]
  }
  if {$chosen eq ""} {
    utl::error FLW 110 "no net of [$net getName] has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  connect_kept $iterm $chosen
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
  if {$name in $removed_names} {
    continue
  }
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

# REPAIR
# Where the ECO asks for it, the new cells are sized and their nets buffered against slew, load and setup misses. Every
# released cell is kept as it is.
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)} {
  set changed_names [lsort -unique [lmap net $changed_nets {$net getName}]]
  set kept_nets {}
  foreach net [$block getNets] {
    if {[$net getName] ni $changed_names && ![$net isDoNotTouch] && ![$net isSpecial]} {
      set new_driver 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![dict exists $released_status [[$iterm getInst] getName]]} {
          set new_driver 1
        }
      }
      if {!$new_driver} {
        $net setDoNotTouch 1
        lappend kept_nets $net
      }
    }
  }
  foreach name [dict keys $released_status] {
    [$block findInst $name] setDoNotTouch 1
  }
  estimate_parasitics -placement
  repair_design -max_wire_length $max_wire_length
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin [dict get $hold_margin $design]
  detailed_placement
  foreach name [dict keys $released_status] {
    [$block findInst $name] setDoNotTouch 0
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
  set changed_nets {}
  foreach name $changed_names {
    set net [$block findNet [escaped $name]]
    if {$net ne "NULL"} {
      lappend changed_nets $net
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $released_status [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
          lappend changed_nets [$iterm getNet]
        }
      }
    }
  }
}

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
lassign [split $signal_layers -] bottom_layer top_layer
set rerouted 0
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set emptied 0
foreach net_name [lsort -unique $removed_nets] {
  set net [$block findNet [escaped $net_name]]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 120 "$rerouted released nets lose their wires, $emptied left without pins go"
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
