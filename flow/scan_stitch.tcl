# Chains are stitched by location after a first global placement, one clock
# domain to a chain, so that no chain needs a lockup latch.

proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName].scan_q]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 40 "the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Removes the tie and buffer cells that drove a scan output before stitching.
proc sweep_net {net} {
  global tie_cells
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    if {[cell_kind $inst] eq "other" && ![string match $tie_cells [[$inst getMaster] getName]]} {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep_net $input
    }
  }
}

proc sort_by_location {insts axis {order -increasing}} {
  set keyed [lmap inst $insts {list [lindex [$inst getLocation] $axis] $inst}]
  return [lmap pair [lsort $order -integer -index 0 $keyed] {lindex $pair 1}]
}

# FLOPS BY CLOCK DOMAIN
set block [ord::get_db_block]
set port_clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
}
set chain_bits [dict create]
set bit 0
foreach clock $chain_plan {
  dict lappend chain_bits $clock $bit
  incr bit
}

set domains [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $port_clocks $port]} {
    utl::error FLW 41 "[$inst getName] has no clock behind its clock pin"
  }
  set clock [dict get $port_clocks $port]
  dict lappend domains $clock $inst
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend first_stages $inst
      break
    }
  }
}

# A synchronizer's first stage is followed by its second, so that it drives
# only that flop and never a scan output. Placement may have buffered the
# wire between the two.
set second_stage [dict create]
foreach inst $first_stages {
  set nets [list [output_net $inst]]
  while {[llength $nets] > 0 && ![dict exists $second_stage $inst]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [$load findITerm SCD] ne "NULL"} {
        dict set second_stage $inst $load
      } elseif {[$iterm isInputSignal] && [cell_kind $load] ne "other" && [[$load getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$load getFirstOutput] getNet]
      }
    }
  }
  if {![dict exists $second_stage $inst]} {
    utl::error FLW 42 "synchronizer stage [$inst getName] drives no second stage"
  }
}
utl::info FLW 43 "[llength $first_stages] synchronizer first stages kept ahead of their second stages"

# ORDER BY LOCATION
set chains [dict create]
dict for {clock flops} $domains {
  if {![dict exists $chain_bits $clock]} {
    utl::error FLW 44 "[llength $flops] flops on $clock, which has no chain in the plan"
  }
  set indices [dict get $chain_bits $clock]
  set followers [dict values $second_stage]
  set movable {}
  foreach inst $flops {
    if {[lsearch -exact $followers $inst] < 0} {
      lappend movable $inst
    }
  }
  set movable [sort_by_location $movable 0]
  set count [llength $indices]
  set size [expr {int(ceil(double([llength $movable]) / $count))}]

  foreach index $indices {
    set column [lrange $movable 0 [expr {$size - 1}]]
    set movable [lrange $movable $size end]
    # Up the west half of the column and down the east half, so that both ends lie at the south pins.
    set half [expr {[llength $column] / 2}]
    set up [sort_by_location [lrange $column 0 [expr {$half - 1}]] 1]
    set down [sort_by_location [lrange $column $half end] 1 -decreasing]
    set order {}
    foreach inst [concat $up $down] {
      lappend order $inst
      if {[dict exists $second_stage $inst]} {
        lappend order [dict get $second_stage $inst]
      }
    }
    if {[llength $order] > $chain_limit} {
      utl::warn FLW 45 "chain $index on $clock holds [llength $order] flops, over the limit of $chain_limit"
    }
    dict set chains $index [list $clock $order]
  }
}

# STITCH
set scan_enable [port_net scan_en]
set chain_file [open $stage_dir/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock order
  set previous [port_net scan_in\[$index\]]
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [output_net $inst]
    puts $chain_file "$index $position $clock [string map {\\ {}} [$inst getName]]"
    incr position
  }
  set output [$block findBTerm scan_out\[$index\]]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    sweep_net $old
  }
  $output connect $previous
  utl::info FLW 46 "chain $index on $clock: $position flops"
}
close $chain_file

for {set bit 0} {$bit < [llength $chain_plan]} {incr bit} {
  if {![dict exists $chains $bit]} {
    utl::error FLW 47 "chain $bit of the plan has no flops"
  }
}
