set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set design $::env(DESIGN)
set output $::env(OUTPUT)
file mkdir [file dirname $output]
set_thread_count $thread_count

set extra_lefs {}
set extra_libs {}
if {[info exists ::env(PARTITION_LEF)]} {
  set extra_lefs [list $::env(PARTITION_LEF)]
  set extra_libs [list $::env(PARTITION_LIB)]
}
read_libraries $extra_lefs $extra_libs slow
read_db $::env(BUILD_DIR)/final/final.odb
read_spef -corner slow $::env(BUILD_DIR)/final/slow.spef

# The constraints are read as sign-off reads them, with the input drivers, so
# that the written file keeps them and names each budget's reference register.
set ::clock_tree_built 1
read_checked_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $output
