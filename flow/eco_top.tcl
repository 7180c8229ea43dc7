set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set design $::env(DESIGN)
set stage_dir $::env(BUILD_DIR)/route
file mkdir $stage_dir
set_thread_count $thread_count

# The released top's database, every cell, place and wire as it stands, over the ECO partition's timing views. The
# database is read rather than its DEF, whose reading here drops the trunks' double width from extraction. Its
# partition abstract is the released one, which the make rule holds equal to the ECO partition's.
read_libraries [list $::env(PARTITION_LEF)] [list $::env(PARTITION_LIB)] $repair_corners
read_db $::env(RELEASED_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

check_macros
check_supplies
utl::info FLW 130 "[llength [[ord::get_db_block] getInsts]] cells and [llength [[ord::get_db_block] getNets]] nets read from the released top"
save_stage $stage_dir $design
