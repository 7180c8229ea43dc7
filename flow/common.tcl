proc read_libraries {extra_lefs extra_libs} {
  global tech_lef cell_lef cell_lib_slow sram_dir sram_cells
  read_lef $tech_lef
  read_lef $cell_lef
  foreach cell $sram_cells {
    read_lef $sram_dir/lef/$cell.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
  read_liberty $cell_lib_slow
  foreach cell $sram_cells {
    read_liberty $sram_dir/lib/${cell}_slow_1p08V_125C.lib
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
}

# A constraint that matches nothing only warns in the timer, so the
# warnings are caught here and turned into an error.
proc read_checked_sdc {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(not found|does nothing|no objects|STA-036[0-9]).*$} $messages]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "$sdc has constraints that match nothing:\n[join $misses \n]"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Macros are found by master name and instance pattern, and exactly one must match.
proc find_macro {master_pattern inst_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $inst_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 2 "[llength $found] macros match $master_pattern $inst_pattern, one expected"
  }
  return [lindex $found 0]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  utl::error FLW 8 "no library has the site $name"
}

# Buffers and inverters that repairs put on a net.
proc cell_kind {inst} {
  global buffer_cells inverter_cells
  set master [[$inst getMaster] getName]
  foreach pattern $buffer_cells {
    if {[string match $pattern $master]} {
      return buffer
    }
  }
  foreach pattern $inverter_cells {
    if {[string match $pattern $master]} {
      return inverter
    }
  }
  return other
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc place_fixed_macro {inst x y orientation} {
  global manufacturing_grid
  set x [snap_down $x $manufacturing_grid]
  set y [snap_down $y $manufacturing_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Port patterns are globs in which brackets stand for themselves.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Pins of one edge: the stretch is given in microns along that edge.
proc constrain_pins {patterns edge begin end} {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    utl::error FLW 3 "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region "$edge:[format %.2f $begin]-[format %.2f $end]"
}

# CHECKS

proc check_macros {} {
  global manufacturing_grid
  set block [ord::get_db_block]
  set grid [dbu $manufacturing_grid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 4 "illegal macro placement:\n[join $faults \n]"
  }
  utl::info FLW 5 "[llength $macros] macros placed legally"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 6 "[llength $faults] supply pins are unconnected, first: [lrange $faults 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set messages [utl::teeStringEnd]
  if {[regexp {Warning} $messages]} {
    utl::error FLW 7 "the constraints leave endpoints or registers untimed"
  }
}

proc save_stage {stage_dir design} {
  file mkdir $stage_dir
  write_db $stage_dir/$design.odb
  write_def $stage_dir/$design.def
}
