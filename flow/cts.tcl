set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set design $::env(DESIGN)
set stage_dir $::env(BUILD_DIR)/cts
file mkdir $stage_dir
set_thread_count $thread_count

if {$design eq "sync_channel"} {
  set layers [list -signal $channel_signal_layers]
  set partition_views {{} {}}
  set rules {}
} else {
  set layers [list -signal $top_signal_layers -clock $top_clock_layers]
  set partition_views [list [list $::env(PARTITION_LEF)] [list $::env(PARTITION_LIB)]]
  set rules [list -apply_ndr none]
}

read_libraries {*}$partition_views $repair_corners
read_db $::env(BUILD_DIR)/place/$design.odb
read_timing_constraints $::env(SDC)
source $rc_settings
if {[dict get $cts_clock_wire_layer $design] ne ""} {
  set_wire_rc -clock -layer [dict get $cts_clock_wire_layer $design]
}
set_dont_use $dont_use_cells
set_routing_layers {*}$layers

# CLOCK TRUNKS
# Each sink that a trunk's port still drives hangs on the tap nearest to it,
# or on the west column's own tap, and the tree builder grows only the taps'
# nets and the sample clocks, whose root gates it balances against their
# flops. A tap left without sinks is removed.
if {$design eq "ditchling_sync"} {
  set block [ord::get_db_block]
  set clock_roots {}
  foreach {clock row} $trunk_clocks {
    set taps {}
    foreach inst [$block getInsts] {
      if {[string match ${clock}_trunk_tap\[0-9c\] [$inst getName]]} {
        set box [$inst getBBox]
        lappend taps [list [expr {([$box xMin] + [$box xMax]) / 2}] [[$inst findITerm X] getNet]]
      }
    }
    set west_tap [[[$block findInst ${clock}_trunk_tapw] findITerm X] getNet]
    set west_edge [[[$block findInst [format [lindex $top_partition 1] 0]] getBBox] xMin]
    set moved 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
      if {[[$iterm getInst] getName] eq "${clock}_trunk_root"} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < $west_edge} {
        set nearest $west_tap
      } else {
        set nearest [lindex [lsort -integer -index 0 [lmap tap $taps {list [expr {abs([lindex $tap 0] - $x)}] [lindex $tap 1]}]] 0 1]
      }
      $iterm disconnect
      $iterm connect $nearest
      incr moved
    }
    foreach tap [concat $taps [list [list 0 $west_tap]]] {
      set net [lindex $tap 1]
      if {[llength [$net getITerms]] > 1} {
        lappend clock_roots [$net getName]
        continue
      }
      set tap [[lindex [$net getITerms] 0] getInst]
      set feed [[$tap findITerm A] getNet]
      $feed setDoNotTouch 0
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $net
      $feed setDoNotTouch 1
    }
    utl::info FLW 63 "$clock: $moved sinks hung on the taps"
  }
  # A root gate's own cell is weak, and the builder leaves the net behind it as
  # it stands, so a buffer beside the gate drives the partition's pin.
  set gates 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $clock_gate_cells [[$inst getMaster] getName]] >= 0} {
      lappend clock_roots [[[$inst findITerm CLK] getNet] getName]
      insert_buffer -buffer_cell $gate_buffer -net [[[$inst getFirstOutput] getNet] getName] \
        -buffer_name root_gate_buffer$gates -net_name root_gate_clock$gates
      incr gates
    }
  }
  lappend rules -clk_nets [lsort -unique $clock_roots] {*}[run_hook clock_tree_options]
}

# CLOCK TREES
if {[dict get $cts_root_buffer $design] ne ""} {
  lappend rules -root_buf [dict get $cts_root_buffer $design]
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers [dict get $cts_buffer_distance $design] \
  -max_skew [dict get $cts_max_skew $design] {*}$rules
set_propagated_clock [all_clocks]

if {$design eq "ditchling_sync"} {
  create_ndr -name clock_trunk {*}$trunk_rule
  set trunks 0
  foreach net [trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
  utl::info FLW 62 "$trunks clock trunk nets on the double rule"
}
report_cts -out_file $stage_dir/cts.rpt

# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, so they
# are read again now that the tree stands.
set ::clock_tree_built 1
read_timing_constraints $::env(SDC)
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin [dict get $hold_margin $design]
detailed_placement
check_placement
global_connect

# TIMING
estimate_parasitics -placement
foreach row [write_timing_table $stage_dir/timing.rpt $repair_corners] {
  utl::warn FLW 60 "timing after the tree misses: $row"
}
foreach row [write_clock_table $stage_dir/clocks.rpt $repair_corners [dict get $insertion_budgets $design]] {
  utl::warn FLW 61 "clock tree over its budget: $row"
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -format full_clock_expanded > $stage_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $stage_dir/worst_hold.rpt
report_design_area

# CHECKS
check_macros
check_supplies
save_stage $stage_dir $design
