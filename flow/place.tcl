set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set design $::env(DESIGN)
set stage_dir $::env(BUILD_DIR)/place
file mkdir $stage_dir
set_thread_count $thread_count

if {$design eq "sync_channel"} {
  set chain_plan $channel_chains
  set signal_layers $channel_signal_layers
  set partition_views {{} {}}
} else {
  set chain_plan $top_chains
  set signal_layers $top_signal_layers
  set partition_views [list [list $::env(PARTITION_LEF)] [list $::env(PARTITION_LIB)]]
}

read_libraries {*}$partition_views
read_db $::env(BUILD_DIR)/floorplan/$design.odb
read_checked_sdc $::env(SDC)
source $rc_settings
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# REGIONS
# The regions of the floorplan hold their cells during global placement
# only. The legalizer keeps every other cell out of a region's rows, so
# they are removed before repair buffers must find room there, and so are
# the blockages that close the strip below the macros.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
set lowest_macro [tcl::mathfunc::min {*}[lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}}]]
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] yMax] <= $lowest_macro} {
    odb::dbBlockage_destroy $blockage
  }
}

# PORT BUFFERS
# buffer_ports leaves out the ports under case analysis, so the test
# controls get their buffers one by one.
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement
global_connect

# TIMING
estimate_parasitics -placement
foreach row [write_timing_table $stage_dir/timing.rpt slow $placed_slack_share {setup max}] {
  utl::warn FLW 50 "placed timing misses: $row"
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded > $stage_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 2 > $stage_dir/worst_hold.rpt
report_design_area

# CHECKS
check_endpoints
check_macros
check_supplies
save_stage $stage_dir $design

