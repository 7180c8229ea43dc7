source [file join [file dirname [info script]] common.tcl]
source $root/flow/common.tcl
set level $::env(LEVEL)
set step $::env(STEP)
set_thread_count $thread_count

# PORT GROUPS
# Ports of each group, as the constraints give their budgets. The
# partition's stop handshake holds locked too, which the top samples on
# clk_core beside it.
set port_groups {
  sync_channel {
    samples     {smp_i[*] smp_q[*] smp_valid}
    output_bus  {pair_valid pair_data[*] pair_first}
    ready       {pair_ready}
    ring        {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
    stop        {stop_req stop_done all_stopped locked}
  }
  ditchling_sync {
    samples     {smp?_i[*] smp?_q[*] smp?_valid}
    output_bus  {out_data[*] out_valid out_mask[*] out_symbol[*]}
    ready       {out_ready}
    ring        {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
    power       {pm_req[*] pm_ack[*]}
  }
}

# PINS
# Edge and layer of each signal pin, from the integration notes for the
# top and from the partition's floorplan settings.
set pin_edges {
  sync_channel {
    south Metal2 {smp_i[*] smp_q[*] smp_valid clk_smp rst_smp_n test_mode scan_en scan_in[*] scan_out[*]}
    north Metal2 {pair_valid pair_ready pair_data[*] pair_first stop_req stop_done locked all_stopped clk_core rst_core_n}
    west  Metal3 {ring_in_valid ring_in_data[*] clk_cfg rst_cfg_n}
    east  Metal3 {ring_out_valid ring_out_data[*]}
  }
  ditchling_sync {
    south Metal2 {smp?_i[*] smp?_q[*] smp?_valid clk_smp? scan_in[8] scan_in[9] scan_in[1?] scan_in[2?] scan_in[3?]
                  scan_in[4?] scan_out[8] scan_out[9] scan_out[1?] scan_out[2?] scan_out[3?] scan_out[4?]}
    north Metal2 {out_data[*] out_valid out_ready out_mask[*] out_symbol[*] clk_core clk_cfg}
    west  Metal3 {ring_* pm_* rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                  scan_in[6] scan_in[7] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                  scan_out[6] scan_out[7]}
  }
}

# Layers that each level routes, supplies included, which the abstract
# must obstruct over the whole outline.
set routed_layers {
  sync_channel   {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  ditchling_sync {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_file {path text} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc ns {value} {
  return [format %.4f $value]
}

# ROUTED NETLIST
# The level's routed netlist with its parasitics. The top is read either
# flat, with the partition's netlist and parasitics below each u_channelN,
# or as its own sign-off reads it, with the partition's timing model.
proc load_routed {level corner {partition netlist}} {
  set netlists [list $::env(NETLIST)]
  set parasitics [list [format $::env(SPEF) $corner]]
  set libraries [library_files $corner]
  if {$level eq "ditchling_sync" && $partition eq "netlist"} {
    lappend netlists $::env(PARTITION_NETLIST)
    lappend parasitics [format $::env(PARTITION_SPEF) $corner]
  } elseif {$level eq "ditchling_sync"} {
    lappend libraries [format $::env(PARTITION_LIBERTY) $corner]
  }
  require_files [concat $netlists $parasitics $libraries]

  define_corners $corner
  foreach file $libraries {
    read_liberty -corner $corner $file
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $level
  read_spef -corner $corner [lindex $parasitics 0]
  if {[llength $parasitics] > 1} {
    foreach n {0 1 2 3} {
      read_spef -corner $corner -path u_channel$n [lindex $parasitics 1]
    }
  }
  check_annotation
}

# Errors and unmatched names of a constraint file's read.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} error]
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(not found|does nothing|no objects|STA-036[0-9]|[Ee]rror).*$} $messages]
  if {$failed} {
    lappend misses $error
  }
  return $misses
}

# Worst setup and hold path of each port of the level's groups: its
# slack, whether it ends at a path delay bound or at a check, and the clock
# inside the level (capture for an input, launch for an output).
proc port_slacks {level} {
  global port_groups
  set slacks {}
  foreach port [get_ports -quiet [concat {*}[dict values [dict get $port_groups $level]]]] {
    set input [expr {[get_property $port direction] eq "input"}]
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $delay \
                          -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        dict set slacks [get_full_name $port] $check {}
        continue
      }
      set clock [get_property $path [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
      dict set slacks [get_full_name $port] $check \
        [list [get_property $path slack] [expr {[$path is_path_delay] ? "bound" : "check"}] \
           [expr {$clock eq "" ? "" : [get_name $clock]}]]
    }
  }
  return $slacks
}

# Worst setup and hold slack of the paths that each clock captures.
proc clock_slacks {} {
  set slacks {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks $clock $check $worst
    }
  }
  return $slacks
}

# ABSTRACT
# The abstract alone, on the kit's technology LEF, against the routed
# outline.
if {$step eq "abstract"} {
  require_files [list $::env(ABSTRACT) $::env(DEF)]
  read_lef $tech_lef
  read_lef $::env(ABSTRACT)
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $level]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    judge 0 "$level abstract: no macro $level in $::env(ABSTRACT)"
    finish
  }
  set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $unit}]
  set height [expr {double([$master getHeight]) / $unit}]

  # Only the head of the DEF is read, where the outline stands.
  set file [open $::env(DEF)]
  set head [read $file 20000]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $head -> def_unit]
      || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $head -> x0 y0 x1 y1]} {
    judge 0 "$level abstract: no outline in $::env(DEF)"
    finish
  }
  set die_width [expr {double($x1 - $x0) / $def_unit}]
  set die_height [expr {double($y1 - $y0) / $def_unit}]
  set grid [expr {$manufacturing_grid / 2.0}]
  judge [expr {abs($width - $die_width) < $grid && abs($height - $die_height) < $grid}] \
    [format "%s abstract: macro %.3f x %.3f um, outline %.3f x %.3f um" $level $width $height $die_width $die_height]

  # Every signal pin belongs to exactly one edge's list.
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$mterm getName] $mterm
  }
  set claimed {}
  foreach {edge layer patterns} [dict get $pin_edges $level] {
    set patterns [lmap pattern $patterns {string map {[ \\[ ] \\]} $pattern}]
    set names [lsort -dictionary [lmap name [dict keys $pins] {
      expr {[lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] >= 0 ? $name : [continue]}
    }]]
    set strays {}
    foreach name $names {
      dict lappend claimed $name $edge
      set boxes [[lindex [[dict get $pins $name] getMPins] 0] getGeometry]
      set faults {}
      foreach box $boxes {
        set shape [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $unit}}]
        lassign $shape left bottom right top
        if {[[$box getTechLayer] getName] ne $layer} {
          lappend faults [[$box getTechLayer] getName]
        }
        if {$left < 0 || $bottom < 0 || $right > $width || $top > $height} {
          lappend faults outside
        }
        set touching [dict create south [expr {$bottom == 0}] north [expr {abs($top - $height) < $grid}] \
                        west [expr {$left == 0}] east [expr {abs($right - $width) < $grid}]]
        if {![dict get $touching $edge]} {
          set sides [lmap side {south north west east} {expr {[dict get $touching $side] ? $side : [continue]}}]
          lappend faults [expr {[llength $sides] > 0 ? "on [join $sides /]" : "inside"}]
        }
      }
      if {[llength $boxes] == 0} {
        lappend faults "no shape"
      }
      if {[llength $faults] > 0} {
        lappend strays "$name ([join [lsort -unique $faults] {, }])"
      }
    }
    judge [expr {[llength $names] > 0 && [llength $strays] == 0}] \
      "$level abstract: [expr {[llength $names] - [llength $strays]}] of [llength $names] $edge pins on the $edge edge on $layer[expr {[llength $strays] > 0 ? ", not [join [lrange $strays 0 5] {; }]" : ""}]"
  }
  set unlisted [lmap name [dict keys $pins] {expr {[dict exists $claimed $name] ? [continue] : $name}}]
  set doubled [dict keys [dict filter $claimed script {name edges} {expr {[llength $edges] > 1}}]]
  judge [expr {[llength $unlisted] == 0 && [llength $doubled] == 0}] \
    "$level abstract: [dict size $pins] signal pins, [llength $unlisted] on no edge's list [lrange $unlisted 0 4], [llength $doubled] on two [lrange $doubled 0 4]"

  # Obstructions: the union of each layer's boxes must cover the outline.
  foreach layer [dict get $routed_layers $level] {
    set boxes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $unit}}]
      }
    }
    set xs [lsort -real -unique [concat 0.0 $width {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -real -unique [concat 0.0 $height {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set open 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
      if {$x < 0 || $x > $width} {
        continue
      }
      for {set j 1} {$j < [llength $ys]} {incr j} {
        set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
        if {$y < 0 || $y > $height} {
          continue
        }
        set covered 0
        foreach box $boxes {
          lassign $box left bottom right top
          if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          set open [expr {$open + ([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
        }
      }
    }
    judge [expr {[llength $boxes] > 0 && $open == 0.0}] \
      [format "%s abstract: %s obstructed over the outline, %.1f um2 open" $level $layer $open]
  }
  finish
}

# DELIVERED CONSTRAINTS
# The written constraints are read in a run of their own, before any of
# the sign-off command's procedures are defined, and the project's in a
# second run on the same netlist; the worst slack of each clock must agree.
# The top is read as its own sign-off reads it, on the partition's model,
# because its constraints do not bound the crossings inside the partition.
if {$step eq "constraints"} {
  set mode $::env(MODE)
  set table $::env(RESULTS)/$level.$mode.delivered
  load_routed $level slow model
  set ::clock_tree_built 1
  if {$::env(ROLE) eq "delivered"} {
    set sdc $::env(DELIVERED)
    require_files [list $sdc]
    set procedures [expr {[llength [info commands ::at_mean_arrival]] + [namespace exists ::clock_arrival]}]
    set misses [read_constraints $sdc]
    judge [expr {[llength $misses] == 0 && $procedures == 0}] \
      "$level $mode: [file tail $sdc] read alone on the routed netlist, [llength $misses] errors or unmatched names [lrange $misses 0 2]"
    write_file $table [clock_slacks]
    finish
  }
  require_files [list $table]
  set delivered [read_file $table]
  set misses [read_constraints $::env(PROJECT)]
  judge [expr {[llength $misses] == 0}] "$level $mode: [file tail $::env(PROJECT)] read [lrange $misses 0 2]"
  set_propagated_clock [all_clocks]
  dict for {clock checks} [clock_slacks] {
    foreach check {setup hold} {
      set project [dict get $checks $check]
      set written [expr {[dict exists $delivered $clock $check] ? [dict get $delivered $clock $check] : ""}]
      if {$project eq "" || $written eq ""} {
        judge [expr {$project eq $written}] "$level $mode $clock $check: delivered '$written', project '$project'"
        continue
      }
      judge [expr {abs($project - $written) <= 0.001}] \
        "$level $mode $clock $check: delivered [ns $written], project [ns $project] ns"
    }
  }
  finish
}

# FLAT RUN
# The level's routed netlist under the project's constraints gives each
# port group's worst slack at one corner.
if {$step eq "flat"} {
  set corner $::env(CORNER)
  load_routed $level $corner
  set ::clock_tree_built 1
  set misses [read_constraints $::env(PROJECT)]
  judge [expr {[llength $misses] == 0}] "$level $corner flat: [file tail $::env(PROJECT)] read [lrange $misses 0 2]"
  set_propagated_clock [all_clocks]
  write_file $::env(RESULTS)/$level.$corner.flat [port_slacks $level]
  finish
}

# CONTEXT RUN
# The level's timing model as u_level in a netlist of its own ports, under
# the delivered functional constraints. Their budgets count from a register
# inside the level, which the model has not: each is moved to the model's
# clock pin, with the model's internal clock latency added.
if {$step eq "context"} {
  set corner $::env(CORNER)
  set model [format $::env(LIBERTY) $corner]
  set flat $::env(RESULTS)/$level.$corner.flat
  require_files [list $::env(CONTEXT_NETLIST) $model $::env(DELIVERED) $flat]
  define_corners $corner
  foreach file [concat [library_files $corner] [list $model]] {
    read_liberty -corner $corner $file
  }
  read_verilog $::env(CONTEXT_NETLIST)
  link_design ${level}_context

  # Clocks, exceptions and the environment are read first, so that the
  # model's clock latency can be measured before the budgets are set.
  set general {}
  set budgets {}
  foreach line [split [read_file $::env(DELIVERED)] \n] {
    if {[regexp {^current_design } $line]} {
      continue
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
      lappend budgets $line
    } else {
      lappend general $line
    }
  }
  set prefix $::env(RESULTS)/$level.$corner.context
  write_file $prefix.general.sdc [join $general \n]\n
  set misses [read_constraints $prefix.general.sdc]
  set_propagated_clock [all_clocks]

  set derates {early 1.0 late 1.0}
  foreach line $general {
    if {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side value]} {
      dict set derates $side $value
    }
  }

  # The model's clock-tree-path arcs give its earliest and latest
  # register; the reference is taken midway, and its spread bounds the error.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin u_level/[get_full_name [lindex [get_property $clock sources] 0]]
    foreach internal {0 1} {
      set command [list report_clock_latency -clocks $name -digits 5]
      if {$internal} {
        lappend command -include_internal_latency
      }
      with_output_to_variable text $command
      if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $text -> early($internal) late($internal)]} {
        set early($internal) 0.0
        set late($internal) 0.0
      }
    }
    set shortest [expr {$early(1) - $early(0)}]
    set longest [expr {$late(1) - $late(0)}]
    dict set clock_pins $name $pin
    dict set tree $name [list [expr {($shortest + $longest) / 2.0}] [expr {($longest - $shortest) / 2.0}] \
                           [expr {$late(0) - $early(0)}]]
    judge [expr {$longest > 0.0}] [format "%s %s context: %s internal latency %.4f to %.4f ns at %s" \
                                     $level $corner $name $shortest $longest $pin]
  }

  # Input budgets start at the reference's late edge for setup and at its
  # early edge for hold, and output budgets the other way round.
  set moved {}
  set budget_clocks {}
  foreach line $budgets {
    if {![regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*\[get_ports \{(\S+)\}\])$} \
            $line -> command direction delay clock middle rest port]} {
      lappend misses "budget without a reference register: $line"
      continue
    }
    dict set budget_clocks $port $clock 1
    set side [expr {[string match "*-max*" $middle] == ($direction eq "input") ? "late" : "early"}]
    set latency [expr {[dict get $derates $side] * [lindex [dict get $tree $clock] 0]}]
    set delay [expr {$direction eq "input" ? $delay + $latency : $delay - $latency}]
    lappend moved [format "%s %.5f -clock \[get_clocks {%s}\] %s-reference_pin \[get_pins {%s}\] %s" $command $delay $clock $middle \
                     [dict get $clock_pins $clock] $rest]
  }
  write_file $prefix.budgets.sdc [join $moved \n]\n
  lappend misses {*}[read_constraints $prefix.budgets.sdc]
  judge [expr {[llength $misses] == 0}] "$level $corner context: [file tail $::env(DELIVERED)] read on the model [lrange $misses 0 2]"

  # TOLERANCE
  # The reference may lie anywhere in the model's tree, so half its spread
  # counts both ways. Flat timing also credits an output path with the
  # clock tree that its register shares with the reference, which the model
  # cannot, so an output may come out lower by up to that credit.
  set interpolation 0.002
  set flat_slacks [read_file $flat]
  set context_slacks [port_slacks $level]
  dict for {group names} [dict get $port_groups $level] {
    foreach check {setup hold} {
      set label [format "%s %-4s %-10s %-5s" $level $corner $group $check]
      set worst {context "" flat ""}
      set misses {}
      set compared 0
      set bounded 0
      set widest ""
      foreach port [get_ports -quiet $names] {
        set name [get_full_name $port]
        set output [expr {[get_property $port direction] eq "output"}]
        set context [dict get $context_slacks $name $check]
        set routed [dict get $flat_slacks $name $check]
        foreach {run value} [list context $context flat $routed] {
          if {$value ne "" && ([dict get $worst $run] eq "" || [lindex $value 0] < [dict get $worst $run])} {
            dict set worst $run [lindex $value 0]
          }
        }
        if {$context eq "" && $routed eq ""} {
          continue
        }
        if {$context eq "" || $routed eq ""} {
          lappend misses "$name (a path in one run only)"
          continue
        }
        lassign $context context_slack context_kind
        lassign $routed routed_slack routed_kind routed_clock

        set spread 0.0
        set credit 0.0
        if {[dict exists $budget_clocks $name]} {
          foreach clock [dict keys [dict get $budget_clocks $name]] {
            lassign [dict get $tree $clock] middle half pin_spread
            set spread [expr {max($spread, [dict get $derates late] * $half)}]
            set credit [expr {max($credit, ([dict get $derates late] - [dict get $derates early]) * ($middle + $half) + $pin_spread)}]
          }
        }
        set above [expr {$spread + $interpolation}]
        set below [expr {$above + ($output ? $credit : 0.0)}]

        # A path delay bound with -ignore_clock_latency does not count the
        # level's clock tree, but the model's arcs have it inside: a setup
        # arc less the capture register's early latency, a hold arc plus its
        # late latency, a clock-to-output arc plus the launch register's.
        # The context then reads such a port off by that derated latency, so
        # it is compared against the flat slack moved by the same L as the
        # budgets, with half the tree's spread added to the tolerance.
        if {$routed_kind eq "bound"} {
          incr bounded
          if {![dict exists $tree $routed_clock]} {
            judge 0 "$level $corner $name $check crossing bound on '$routed_clock', which the model has no clock pin for"
            lappend misses "$name (crossing bound)"
            continue
          }
          set sign [expr {$output == ($check eq "setup") ? -1 : 1}]
          set derate [dict get $derates [expr {$sign > 0 ? "early" : "late"}]]
          lassign [dict get $tree $routed_clock] middle half
          set expected [expr {$routed_slack + $sign * $derate * $middle}]
          set above [expr {$above + $derate * $half}]
          set below [expr {$below + $derate * $half}]
          set difference [expr {$context_slack - $expected}]
          set ok [expr {$context_kind eq "bound" && $difference <= $above && $difference >= -$below}]
          judge $ok [format "%s %-4s %s %s context %.4f flat %.4f crossing bound%s: model counts %s latency %.4f (%.2f of %.4f to %.4f), difference %+.4f tolerance -%.4f/+%.4f ns" \
                       $level $corner $name $check $context_slack $routed_slack \
                       [expr {$context_kind eq "bound" ? "" : " in the flat run only"}] $routed_clock \
                       [expr {$sign * $derate * $middle}] $derate [expr {$middle - $half}] [expr {$middle + $half}] \
                       $difference $below $above]
          if {!$ok} {
            lappend misses "$name (crossing bound)"
          }
          continue
        }

        incr compared
        set difference [expr {$context_slack - $routed_slack}]
        if {$context_kind ne $routed_kind} {
          lappend misses "$name (at a bound in the context only)"
        } elseif {$difference > $above || $difference < -$below} {
          lappend misses [format "%s (%+.4f of -%.4f/+%.4f)" $name $difference $below $above]
        }
        set share [expr {$difference >= 0 ? $difference / $above : -$difference / $below}]
        if {$widest eq "" || $share > [lindex $widest 0]} {
          set widest [list $share $name $difference $below $above]
        }
      }

      set slacks [lmap run {context flat} {
        set value [dict get $worst $run]
        expr {$value eq "" ? "$run none" : [format "%s %8.4f" $run $value]}
      }]
      set text "$label [join $slacks { }]"
      if {$widest ne ""} {
        lassign $widest share name difference below above
        append text [format ", widest difference %+.4f tolerance -%.4f/+%.4f ns (%s) over %d ports" \
                       $difference $below $above $name $compared]
      }
      if {$bounded > 0} {
        append text ", $bounded at a crossing bound"
      }
      if {[llength $misses] > 0} {
        append text ", not [join [lrange $misses 0 3] {, }][expr {[llength $misses] > 4 ? " and [expr {[llength $misses] - 4}] more" : ""}]"
      }
      judge [expr {[llength $misses] == 0}] $text
    }
  }
  finish
}

judge 0 "unknown step $step"
finish
