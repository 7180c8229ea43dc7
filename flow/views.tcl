set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set stage_dir $::env(BUILD_DIR)/views
file mkdir $stage_dir
set_thread_count $thread_count

# Each corner's view is written in a session of its own: with several
# corners loaded, every view would take the slow clock-to-output.
set extra_lefs {}
set extra_libs {}
if {[info exists ::env(PARTITION_LEF)]} {
  set extra_lefs [list $::env(PARTITION_LEF)]
  set extra_libs [list $::env(PARTITION_LIB)]
}
read_libraries $extra_lefs $extra_libs $corner
read_db $::env(BUILD_DIR)/final/final.odb
read_spef -corner $corner $::env(BUILD_DIR)/final/$corner.spef

# The views are written without the input drivers, which would else be
# counted into every arc of the model.
set ::timing_views 1
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib

# The clocks' insertion behind the pins, as the model sees it, for the top's
# tap padding.
write_clock_table $stage_dir/${design}_$corner.clocks.rpt [list $corner] [dict get $insertion_budgets $design]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
