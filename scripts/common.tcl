set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

# VERDICTS
set failed 0

proc judge {ok message} {
  global failed
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failed
  }
}

proc finish {} {
  global failed
  exit [expr {$failed > 0}]
}

# Inputs are looked for first, so that a missing one fails before the long reads.
proc require_files {files} {
  set missing [lmap file $files {expr {[file readable $file] ? [continue] : $file}}]
  foreach file $missing {
    judge 0 "cannot read $file"
  }
  if {[llength $missing] > 0} {
    finish
  }
}

proc library_files {corner} {
  global platform_dir sram_dir sram_cells corner_cells corner_srams
  set files [list $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib]
  foreach cell $sram_cells {
    lappend files $sram_dir/lib/${cell}_[dict get $corner_srams $corner].lib
  }
  return $files
}

# FLAT DESIGN
# The top's netlist is linked with the partition's netlist below each
# u_channelN, and each level gets its own parasitics. Corner files are
# named by patterns in which %s stands for the corner.
proc load_flat {mode corners} {
  global root thread_count
  set top_netlist $::env(TOP_NETLIST)
  set partition_netlist $::env(PARTITION_NETLIST)
  set inputs [list $top_netlist $partition_netlist]
  foreach corner $corners {
    lappend inputs [format $::env(TOP_SPEF) $corner] [format $::env(PARTITION_SPEF) $corner]
  }
  require_files $inputs

  set_thread_count $thread_count
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [library_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_verilog $top_netlist
  read_verilog $partition_netlist
  link_design ditchling_sync

  set partitions [get_cells -quiet {u_channel0 u_channel1 u_channel2 u_channel3}]
  set hierarchical [llength [lmap cell $partitions {expr {[get_property $cell is_hierarchical] ? 1 : [continue]}}]]
  judge [expr {$hierarchical == 4}] "$hierarchical of 4 partitions linked to the partition netlist"
  set boxes {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
      lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  judge [expr {[llength $boxes] == 0}] "[llength $boxes] cells without a timing model [lrange $boxes 0 4]"
  if {$hierarchical != 4} {
    finish
  }

  foreach corner $corners {
    read_spef -corner $corner [format $::env(TOP_SPEF) $corner]
    foreach n {0 1 2 3} {
      read_spef -corner $corner -path u_channel$n [format $::env(PARTITION_SPEF) $corner]
    }
  }
  check_annotation

  # The port budgets of the constraints count from the mean clock arrival
  # of the tree, so the constraints are read after the parasitics.
  set ::clock_tree_built 1
  utl::teeStringBegin
  set ::flat_mode $mode
  read_sdc $root/constraints/ditchling_sync.flat.sdc
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(not found|does nothing|no objects|STA-036[0-9]).*$} $messages]
  judge [expr {[llength $misses] == 0}] "$mode constraints match the flat netlist [lrange $misses 0 2]"
  set_propagated_clock [all_clocks]
}

# A driver without parasitics is timed with no wire at all, so every
# driver that has a load must be annotated.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    judge 0 "no count of annotated drivers in the timer's report"
    return
  }
  set bare {}
  set partial {}
  set list ""
  foreach line [split $text \n] {
    if {[regexp {Found \d+ unannotated} $line]} {
      set list bare
    } elseif {[regexp {Found \d+ partially unannotated} $line]} {
      set list partial
    } elseif {$list ne "" && [string trim $line] ne ""} {
      set pin [get_pins -quiet [string trim $line]]
      if {$pin eq ""} {
        set pin [get_ports -quiet [string trim $line]]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
      }
      lappend $list [string trim $line]
    }
  }
  judge [expr {[llength $bare] == 0}] "[llength $bare] loaded drivers without parasitics [lrange $bare 0 4]"
  judge [expr {[llength $partial] == 0}] "[llength $partial] loaded drivers with parasitics in part [lrange $partial 0 4]"
}
