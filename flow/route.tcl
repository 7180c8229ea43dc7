set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set design $::env(DESIGN)
set stage_dir $::env(BUILD_DIR)/route
file mkdir $stage_dir
set_thread_count $thread_count

if {$design eq "sync_channel"} {
  set signal_layers $channel_signal_layers
  set layers [list -signal $signal_layers]
  set partition_views {{} {}}
} else {
  set signal_layers $top_signal_layers
  set layers [list -signal $signal_layers -clock $top_clock_layers]
  set partition_views [list [list $::env(PARTITION_LEF)] [list $::env(PARTITION_LIB)]]
}
lassign [split $signal_layers -] bottom_layer top_layer

read_libraries {*}$partition_views $repair_corners
read_db $::env(BUILD_DIR)/cts/$design.odb
set ::clock_tree_built 1
read_timing_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_settings
set_dont_use $dont_use_cells
set_routing_layers {*}$layers

# CLOCK TRUNKS
# The trunks and their drops keep to Metal5 and TopMetal1 on the double rule.
if {$design eq "ditchling_sync"} {
  set trunks [lmap net [trunk_nets] {$net getName}]
  run_hook clock_trunk_layers [get_nets $trunks] $top_clock_layers
  utl::info FLW 73 "[llength $trunks] clock trunk nets held to $top_clock_layers"
}

# GLOBAL ROUTE
foreach {layer adjustment} [dict get $route_adjustments $design] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -congestion_iterations $route_congestion_iterations -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental

# TAP BALANCE
# The builder balances each tap's tree alone, and their depths differ with
# the number and spread of their sinks. The partitions' registers sit behind
# their clock pins by the partition's own insertion, which the clock report
# written with its timing views gives, and clk_cfg reaches them through the
# drops, outside any tap tree.
# The trees that end early are padded at their tap, one buffer at a time, up
# to the latest of the tap trees' mean arrivals and the partitions' register
# arrivals. Each pad goes in between the tap's net and the cell that drives
# it. This is done on the global routes, as the placement's estimate of the
# long trunk wires left the routed trees up to 0.2 ns apart.
if {$design eq "ditchling_sync"} {
  set block [ord::get_db_block]
  set insertion {}
  foreach clock [dict keys $trunk_clocks] {
    dict set insertion $clock [partition_insertion $::env(PARTITION_CLOCKS) $clock slow]
  }
  foreach {clock row} $trunk_clocks {
    set arrivals {}
    set blocks {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match ${clock}_trunk_tap* $name]} {
        set net [[$inst findITerm X] getNet]
        dict set arrivals [$net getName] [tree_arrival $net]
      } elseif {![string match ${clock}_trunk_drop* $name]} {
        continue
      }
      foreach iterm [tree_sinks [[$inst findITerm X] getNet]] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend blocks $iterm
        }
      }
    }
    if {[dict size $arrivals] + [llength $blocks] < 2} {
      continue
    }

    # A partition's registers count at their pin's arrival plus the
    # partition's insertion; a bank's clock pin is its register.
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    foreach iterm $blocks {
      set late [sink_arrival $iterm]
      if {[[[$iterm getInst] getMaster] getName] eq [lindex $top_partition 0]} {
        set late [expr {$late + [dict get $insertion $clock]}]
      }
      set latest [expr {max($latest, $late)}]
    }
    set target $latest

    set pads 0
    dict for {name arrival} $arrivals {
      set net [[ord::get_db_block] findNet $name]
      while {$target - $arrival > $tap_pad_step / 2.0} {
        insert_buffer -buffer_cell $tap_pad_cell -net [$net getName] -buffer_name ${name}_pad -net_name ${name}_pad
        if {[[[[$net getFirstOutput] getInst] getMaster] getName] ne $tap_pad_cell} {
          utl::error FLW 66 "no pad buffer drives [$net getName] after its insertion"
        }
        set arrival [tree_arrival $net]
        incr pads
      }
    }
    utl::info FLW 64 [format "%s: %d pad buffers; tap trees end at %.3f ns and after" $clock $pads $target]

    # The builder sets the macros' clock pins early: a partition's by its
    # model's clock-tree path, which left the routed registers inside about
    # 0.15 ns ahead, and the banks' by up to 0.25 ns. Each such pin is padded
    # up to the trees' end, less a partition's own insertion. The drops are
    # held untouched, so their nets are freed for the pads only.
    set pads 0
    foreach iterm $blocks {
      set pin_target $target
      if {[[[$iterm getInst] getMaster] getName] eq [lindex $top_partition 0]} {
        set pin_target [expr {$target - [dict get $insertion $clock]}]
      }
      set net [$iterm getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      while {$pin_target - [sink_arrival $iterm] > $tap_pad_step / 2.0} {
        insert_buffer -buffer_cell $tap_pad_cell -load_pins $pin -buffer_name ${clock}_macro_pad -net_name ${clock}_macro_pad
        incr pads
      }
      $net setDoNotTouch $held
    }
    utl::info FLW 67 "$clock: $pads pad buffers before the macros' clock pins"
  }
}

repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin [dict get $hold_margin $design]
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
foreach row [write_timing_table $stage_dir/timing_global.rpt $repair_corners] {
  utl::warn FLW 70 "timing on global routes misses: $row"
}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
set antennas [check_antennas -report_file $stage_dir/antennas_global.rpt]
utl::info FLW 71 "$antennas antenna violations left on global routes"

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
global_connect
set antennas [check_antennas -report_file $stage_dir/antennas.rpt]
utl::info FLW 72 "$antennas antenna violations left after detailed routing"

# Detailed routing can lengthen a net past the antenna limit again, so each net left over gets another round.
set rounds 0
while {$antennas > 0 && $rounds < $antenna_rounds} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  global_connect
  set antennas [check_antennas -report_file $stage_dir/antennas.rpt]
  incr rounds
  utl::info FLW 75 "$antennas antenna violations left after repair round $rounds"
}

check_macros
check_supplies
save_stage $stage_dir $design
