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
