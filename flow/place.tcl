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

# REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
check_placement
global_connect

# TIMING
estimate_parasitics -placement
set report [open $stage_dir/timing.rpt w]
puts $report [format "%-13s %10s %10s %10s  %s" group period_ns slack_ns slack_pct verdict]
set groups [concat [lsort [lmap object [all_clocks] {get_name $object}]] asynchronous {{path delay}}]
set shortest [tcl::mathfunc::min {*}[lmap object [all_clocks] {get_property $object period}]]
foreach group $groups {
  set paths [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  # A bound to an unclocked pin is judged against the shortest period.
  set clock [get_property $path endpoint_clock]
  set period [expr {$clock eq "" ? $shortest : [get_property $clock period]}]
  set percent [expr {100.0 * $slack / $period}]
  set verdict [expr {$percent >= -100.0 * $placed_slack_share ? "met" : "missed"}]
  puts $report [format "%-13s %10.3f %10.3f %10.1f  %s" [string map {" " _} $group] $period $slack $percent $verdict]
  utl::info FLW 50 [format "%s: worst placed slack %.3f ns of %.3f ns, %s" $group $slack $period $verdict]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded > $stage_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 2 > $stage_dir/worst_hold.rpt
report_design_area

# CHECKS
check_endpoints
check_macros
check_supplies
save_stage $stage_dir $design

