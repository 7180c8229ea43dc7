set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set design sync_channel
set stage_dir $::env(BUILD_DIR)/place
set_thread_count $thread_count

read_libraries {} {}
read_db $stage_dir/$design.odb

# The views are written without the input drivers, which would else be
# counted into every arc of the model.
set ::timing_views 1
read_checked_sdc $::env(SDC)
source $rc_settings
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
write_timing_model -library_name ${design}_slow $stage_dir/${design}_slow.lib
