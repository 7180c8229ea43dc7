set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set design sync_channel
set stage_dir $::env(BUILD_DIR)/floorplan
set_thread_count $thread_count

read_libraries {} {}
read_verilog $::env(NETLIST)
link_design $design
read_checked_sdc $::env(SDC)
source $rc_settings
set_dont_use $dont_use_cells

# The scan flops' own pins stay open until the chains are stitched, so
# untimed endpoints are looked for ahead of the swap.
check_endpoints

# OUTLINE
set block [ord::get_db_block]
set delay_line [find_macro {*}$channel_delay_line]
set history [find_macro {*}$channel_history]
set delay_width [microns [[$delay_line getMaster] getWidth]]
set delay_height [microns [[$delay_line getMaster] getHeight]]
set history_width [microns [[$history getMaster] getWidth]]
set history_height [microns [[$history getMaster] getHeight]]
set site_width [microns [[find_site $site] getWidth]]
set row_height [microns [[find_site $site] getHeight]]

# The outline is sized for the cells after the scan swap, with an allowance for the tree and repairs.
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_growth [expr {$scan_growth + [microns [$twin getWidth]] * [microns [$twin getHeight]] - [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set cell_area [expr {[standard_cell_area] + $scan_growth}]
set free_area [expr {$cell_area * (1.0 + $growth_allowance / 100.0) / ($target_utilization / 100.0)}]

set core_width [snap_up [expr {$delay_width + $channel_corridor + $history_width}] $site_width]
set reserved 0.0
foreach {width height} [list $delay_width $delay_height $history_width $history_height] {
  set reserved [expr {$reserved + [snap_up [expr {$width + $macro_halo}] $site_width] * ([snap_up [expr {$height + $macro_halo}] $row_height] + $row_height)}]
}
set core_height [snap_up [expr {($free_area + $reserved) / $core_width}] $row_height]
set core_height [expr {max($core_height, [snap_up [expr {$delay_height + $macro_halo}] $row_height] + $logic_rows * $row_height)}]

set core_left $core_margin
set core_bottom $row_height
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $row_height}]
utl::info FLW 30 [format "cells %.0f um2 with scan, outline %.2f x %.2f um" $cell_area $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site $site

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Both memories sit on the north edge with their pins (on their south side) facing the logic.
place_fixed_macro $delay_line $core_left [expr {$core_top - $delay_height}] R0
place_fixed_macro $history [expr {$core_right - $history_width}] [expr {$core_top - $history_height}] R0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros

# PINS
set delay_box [$delay_line getBBox]
set history_box [$history getBBox]
set corridor_begin [expr {[microns [$delay_box xMax]] + $macro_halo}]
set corridor_end [expr {[microns [$history_box xMin]] - $macro_halo}]
set west_top [expr {[microns [$delay_box yMin]] - $macro_halo}]
set east_top [expr {[microns [$history_box yMin]] - $macro_halo}]

# The ring enters on the west and leaves on the east at the same heights,
# so that neighbouring partitions join with straight wires.
set ring_pins {valid}
for {set bit 0} {$bit < [llength [port_names ring_in_data*]]} {incr bit} {
  lappend ring_pins "data\[$bit\]"
}
set ring_y [snap_down [expr {($core_bottom + $west_top - [llength $ring_pins] * $pin_pitch) / 2.0}] $track_pitch_y]
foreach pin $ring_pins {
  place_pin -pin_name ring_in_$pin -layer $pin_layer_horizontal -location [list 0 $ring_y] -force_to_die_boundary
  place_pin -pin_name ring_out_$pin -layer $pin_layer_horizontal -location [list $die_width $ring_y] -force_to_die_boundary
  set ring_y [expr {$ring_y + $pin_pitch}]
}

set clear [dict create left [list $core_bottom $west_top] right [list $core_bottom $east_top]]
foreach {edge stretch patterns} $channel_pins {
  set names [lsearch -all -inline -not -glob [port_names $patterns] ring_*]
  if {[llength $names] == 0} {
    continue
  }
  switch $stretch {
    edge {set span [list $core_left $core_right]}
    corridor {set span [list $corridor_begin $corridor_end]}
    clear {set span [dict get $clear $edge]}
  }
  constrain_pins $names $edge {*}$span
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $corner_keepout

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

# GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins $channel_supply_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width_top1 -pitch $strap_pitch_top1 -offset [expr {$strap_pitch_top1 / 2.0}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# The memories' supply pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name sram_grid -macro -cells [join $sram_cells |] -voltage_domains CORE -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $strap_width_metal5 -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

# CHECKS
set_routing_layers -signal $channel_signal_layers
check_macros
check_supplies
save_stage $stage_dir $design
