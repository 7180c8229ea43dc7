# Libraries of the given corners. A partition's timing view is named by a
# pattern in which %s stands for the corner.
proc read_libraries {extra_lefs extra_libs {corners slow}} {
  global tech_lef cell_lef sram_dir sram_cells
  define_corners {*}$corners
  read_lef $tech_lef
  read_lef $cell_lef
  foreach cell $sram_cells {
    read_lef $sram_dir/lef/$cell.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib $extra_libs {
      read_liberty -corner $corner [format $lib $corner]
    }
  }
}

proc corner_libraries {corner} {
  global platform_dir sram_dir sram_cells corner_cells corner_srams
  set libraries [list $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib]
  foreach cell $sram_cells {
    lappend libraries $sram_dir/lib/${cell}_[dict get $corner_srams $corner].lib
  }
  return $libraries
}

# A constraint that matches nothing only warns in the timer, so the
# warnings are caught here and turned into an error.
proc read_checked_sdc {sdc {mode ""}} {
  utl::teeStringBegin
  if {$mode eq ""} {
    read_sdc $sdc
  } else {
    read_sdc -mode $mode $sdc
  }
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(not found|does nothing|no objects|STA-036[0-9]).*$} $messages]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "$sdc has constraints that match nothing:\n[join $misses \n]"
  }
}

# From the tree on, scan_en and test_mode are left free of their case
# analysis, so that the shift paths and the reset bypass get hold and
# delay repair in the same session as the functional paths.
proc read_timing_constraints {sdc} {
  read_checked_sdc $sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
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
    if {[$master isBlock] || [$master isPad] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Standard cells, fill left out, over the core outside the macros and their halos.
proc core_utilization {} {
  global macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {min([microns [$box xMax]] + $macro_halo, [microns [$core xMax]]) - max([microns [$box xMin]] - $macro_halo, [microns [$core xMin]])}]
    set height [expr {min([microns [$box yMax]] + $macro_halo, [microns [$core yMax]]) - max([microns [$box yMin]] - $macro_halo, [microns [$core yMin]])}]
    set free [expr {$free - $width * $height}]
  }
  return [expr {100.0 * [standard_cell_area] / $free}]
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

# Worst and total negative slack of each path group, setup and hold, at
# each corner, into a table; returns the rows that miss. A bound to an
# unclocked pin is judged against the shortest period, and setup may miss
# by the given share of the period.
proc write_timing_table {path corners {setup_share 0.0} {checks {setup max hold min}}} {
  set clocks [lsort [lmap object [all_clocks] {get_name $object}]]
  set groups [concat $clocks asynchronous {{path delay}}]
  set shortest [tcl::mathfunc::min {*}[lmap object [all_clocks] {get_property $object period}]]
  set table [open $path w]
  puts $table [format "%-10s %-6s %-13s %9s %9s %9s %7s  %s" corner check group period_ns wns_ns tns_ns failing verdict]
  set missed {}
  foreach corner $corners {
    foreach {check delay} $checks {
      foreach group $groups {
        set worst [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
        if {[llength $worst] == 0} {
          continue
        }
        set slack [get_property [lindex $worst 0] slack]
        set clock [get_property [lindex $worst 0] endpoint_clock]
        set period [expr {$clock eq "" ? $shortest : [get_property $clock period]}]
        set failing [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner \
                       -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns [tcl::mathop::+ 0.0 {*}[lmap end $failing {get_property $end slack}]]
        set allowed [expr {$check eq "setup" ? -$setup_share * $period : 0.0}]
        set verdict [expr {$slack >= $allowed ? "met" : "missed"}]
        set row [format "%-10s %-6s %-13s %9.3f %9.3f %9.3f %7d  %s" $corner $check [string map {" " _} $group] \
                   $period $slack $tns [llength $failing] $verdict]
        puts $table $row
        if {$verdict eq "missed"} {
          lappend missed $row
        }
      }
    }
  }
  close $table
  return $missed
}

# Earliest and latest clock arrival at the register and macro clock pins
# of each clock, the macros' own trees included, at each corner, against the level's insertion budget;
# returns the rows over budget.
proc write_clock_table {path corners budgets} {
  set table [open $path w]
  puts $table [format "%-6s %-9s %9s %9s %9s %10s  %s" corner clock min_ns max_ns skew_ns budget_ns verdict]
  set missed {}
  foreach corner $corners {
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
      with_output_to_variable text [list report_clock_latency -clocks $clock -scenes $corner -include_internal_latency -digits 3]
      if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $text -> early late]} {
        lappend missed "$clock has no tree at $corner"
        continue
      }
      set budget [expr {[dict exists $budgets $clock] ? [dict get $budgets $clock] : "-"}]
      set verdict [expr {$budget eq "-" || $late <= $budget ? "met" : "over"}]
      set row [format "%-6s %-9s %9.3f %9.3f %9.3f %10s  %s" $corner $clock $early $late [expr {$late - $early}] $budget $verdict]
      puts $table $row
      if {$verdict ne "met"} {
        lappend missed $row
      }
    }
  }
  close $table
  return $missed
}

# Steps that need the router's own commands are kept with the tool's files, which the make include names.
proc run_hook {name args} {
  if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)]} {
    utl::error FLW 80 "no hook file for $name: LAYOUT_HOOKS is unset or names no file"
  }
  source $::env(LAYOUT_HOOKS)
  if {[llength [info procs ::hook_$name]] == 0} {
    utl::error FLW 81 "$::env(LAYOUT_HOOKS) has no hook $name"
  }
  ::hook_$name {*}$args
}

# Clock pins of the registers and macros that a clock net reaches through
# the tree's buffers and inverters.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cell_kind $inst] ne "other"} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc sink_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Midpoint of a partition's register clock arrivals in its clock report.
proc partition_insertion {report clock corner} {
  set file [open $report]
  set rows [split [read $file] \n]
  close $file
  foreach row $rows {
    if {[llength $row] >= 4 && [lindex $row 0] eq $corner && [lindex $row 1] eq $clock} {
      lassign $row - - early late
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [expr {($early + $late) / 2.0}]
      }
    }
  }
  utl::error FLW 68 "$report gives no insertion of $clock at $corner"
}

# Mean latest arrival at the register clock pins below a clock net.
proc tree_arrival {net} {
  set arrivals [lmap iterm [tree_sinks $net] {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : [sink_arrival $iterm]}}]
  if {[llength $arrivals] == 0} {
    utl::error FLW 65 "[$net getName] reaches no register"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Clock nets whose loads are all clock tree cells, from the clock ports on.
proc trunk_nets {} {
  set trunks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set nets [list [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]]
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] == 0 || [lsearch -exact [lmap inst $loads {cell_kind $inst}] other] >= 0} {
          continue
        }
        lappend trunks $net
        foreach inst $loads {
          lappend nets [[$inst getFirstOutput] getNet]
        }
      }
    }
  }
  return $trunks
}

proc count_drc_markers {report} {
  set file [open $report]
  set count [llength [regexp -all -inline -line {^violation type:} [read $file]]]
  close $file
  return $count
}

proc save_stage {stage_dir design} {
  file mkdir $stage_dir
  write_db $stage_dir/$design.odb
  write_def $stage_dir/$design.def
  write_verilog $stage_dir/$design.v
}
