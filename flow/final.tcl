set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set design $::env(DESIGN)
set stage_dir $::env(BUILD_DIR)/final
file mkdir $stage_dir
set_thread_count $thread_count

if {$design eq "sync_channel"} {
  set partition_views {{} {}}
} else {
  set partition_views [list [list $::env(PARTITION_LEF)] [list $::env(PARTITION_LIB)]]
}

read_libraries {*}$partition_views $report_corners
read_db $::env(BUILD_DIR)/route/$design.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
check_macros
check_supplies
set antennas [check_antennas -report_file $stage_dir/antennas.rpt]
drt::check_drc -output_file $stage_dir/drc.rpt
set violations [count_drc_markers $stage_dir/drc.rpt]
set faults [check_wiring]
utl::info FLW 80 "$violations router violations, $antennas antenna violations, $faults wiring faults"
if {$violations + $antennas + $faults > 0} {
  utl::error FLW 85 "the routed layout is not clean; see $stage_dir/drc.rpt and $stage_dir/antennas.rpt"
}
utl::info FLW 84 [format "utilization %.1f%%, fill left out" [core_utilization]]

# The router's patches are lost in extraction, so the layout is written first.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

# PARASITICS
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/nominal.spef
set file [open $stage_dir/nominal.spef]
set nominal [read $file]
close $file
foreach corner $report_corners {
  set file [open $stage_dir/$corner.spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $corner_capacitance $corner] PF"] $nominal]
  close $file
  read_spef -corner $corner $stage_dir/$corner.spef
}
file delete $stage_dir/nominal.spef

# TIMING
# The functional mode is timed as sign-off times it, with the test controls
# held; the shift mode follows on scenes of its own.
foreach row [write_timing_table $stage_dir/timing.rpt $report_corners] {
  utl::warn FLW 81 "routed timing misses: $row"
}
foreach row [write_clock_table $stage_dir/clocks.rpt $report_corners [dict get $insertion_budgets $design]] {
  utl::warn FLW 82 "clock tree over its budget: $row"
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -format full_clock_expanded > $stage_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $stage_dir/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

read_checked_sdc $::env(SHIFT_SDC) shift
foreach corner $report_corners {
  set libraries [concat [corner_libraries $corner] [lmap lib [lindex $partition_views 1] {format $lib $corner}]]
  define_scene shift_$corner -mode shift -liberty $libraries
  read_spef -corner shift_$corner $stage_dir/$corner.spef
}
set_mode shift
set_propagated_clock [all_clocks]
foreach row [write_timing_table $stage_dir/timing_shift.rpt [lmap corner $report_corners {string cat shift_ $corner}]] {
  utl::warn FLW 83 "routed timing in shift misses: $row"
}
report_design_area
