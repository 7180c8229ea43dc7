set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set design ditchling_sync
set stage_dir $::env(BUILD_DIR)/floorplan
set_thread_count $thread_count

read_libraries [list $::env(PARTITION_LEF)] [list $::env(PARTITION_LIB)]
read_verilog $::env(NETLIST)
link_design $design
read_checked_sdc $::env(SDC)
source $rc_settings
set_dont_use $dont_use_cells

# The scan flops' own pins stay open until the chains are stitched, so
# untimed endpoints are looked for ahead of the swap.
check_endpoints

# OUTLINE
# South to north: a strip of rows, the partitions, the banks above them
# and a strip of rows; a column of rows lies west of the partitions.
set block [ord::get_db_block]
set site_width [microns [[find_site $site] getWidth]]
set row_height [microns [[find_site $site] getHeight]]
set partitions {}
set even_banks {}
set odd_banks {}
foreach n {0 1 2 3} {
  lassign $top_partition master pattern
  lappend partitions [find_macro $master [format $pattern $n]]
  lassign $top_bank_even master pattern
  lappend even_banks [find_macro $master [format $pattern $n]]
  lassign $top_bank_odd master pattern
  lappend odd_banks [find_macro $master [format $pattern $n]]
}
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set bank_width [microns [[[lindex $even_banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $even_banks 0] getMaster] getHeight]]

set core_left $core_margin
set core_bottom $row_height
set partition_left [expr {$core_left + [snap_up $top_west_column $site_width]}]
set partition_pitch [expr {[snap_up $partition_width $site_width] + [snap_down $top_channel_gap $site_width]}]
# A channel east of the last partition takes the ring back from its east edge.
set core_right [expr {$partition_left + 4 * $partition_pitch}]
set partition_bottom [expr {$core_bottom + [snap_up $top_south_strip $row_height]}]
set bank_bottom [expr {$partition_bottom + [snap_up $partition_height $row_height]}]
set north_strip_bottom [snap_up [expr {$bank_bottom + $bank_height + $macro_halo}] $row_height]
set core_top [expr {$north_strip_bottom + [snap_up $top_north_strip $row_height]}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $row_height}]
utl::info FLW 31 [format "outline %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site $site

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS AND BANKS
# The partition's corridor runs between its delay line, at the west end of
# its core, and its history memory, at the east end.
set delay_width [microns [[[ord::get_db] findMaster [lindex $channel_delay_line 0]] getWidth]]
set history_width [microns [[[ord::get_db] findMaster [lindex $channel_history 0]] getWidth]]
set corridor_begin [expr {$core_margin + $delay_width}]
set corridor_end [expr {$partition_width - $core_margin - $history_width}]

# Each partition's origin lies on the site and row grid, so that its pins
# stay on the top's tracks. The banks are mirrored so that their pins face
# the north strip, and their gap lies over the partition's corridor.
foreach n {0 1 2 3} {
  set x [expr {$partition_left + $n * $partition_pitch}]
  place_fixed_macro [lindex $partitions $n] $x $partition_bottom R0
  place_fixed_macro [lindex $even_banks $n] [expr {$x + $corridor_begin - $bank_width}] $bank_bottom MX
  place_fixed_macro [lindex $odd_banks $n] [expr {$x + $corridor_end}] $bank_bottom MX
}
cut_rows
foreach bank [concat $even_banks $odd_banks] {
  set box [$bank getBBox]
  create_blockage -region [list \
    [expr {max([microns [$box xMin]] - $macro_halo, $core_left)}] [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {min([microns [$box xMax]] + $macro_halo, $core_right)}] [expr {min([microns [$box yMax]] + $macro_halo, $core_top)}]]
}

# The channels beside the partitions are kept for wires and repeaters: a
# soft blockage keeps global placement from filling them with the north
# strip's logic, and leaves them open to repair buffers.
foreach n {0 1 2 3} {
  set box [[lindex $partitions $n] getBBox]
  set next [expr {$n < 3 ? [microns [[[lindex $partitions $n+1] getBBox] xMin]] : $core_right}]
  set channel [odb::dbBlockage_create $block [$box xMax] [$box yMin] [dbu $next] [$box yMax]]
  $channel setSoft
}
check_macros

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

# REGIONS
# The flops are swapped first, as a swapped flop would leave its group.
set north_centre [expr {$die_width / 2.0}]
set areas [dict create \
  west [list $core_left $core_bottom $partition_left $core_top] \
  north_centre [list [expr {$north_centre - $top_centre_span / 2.0}] $north_strip_bottom [expr {$north_centre + $top_centre_span / 2.0}] $core_top]]
foreach n {0 1 2 3} {
  set box [[lindex $partitions $n] getBBox]
  set pin_x [microns [[[[lindex $partitions $n] findITerm clk_smp] getBBox] xMin]]
  dict set areas south$n [list [expr {$pin_x - $top_gate_span / 2.0}] $core_bottom [expr {$pin_x + $top_gate_span / 2.0}] $partition_bottom]
}
foreach {name patterns} $top_regions {
  foreach area [dict keys $areas $name*] {
    set n [string range $area [string length $name] end]
    set members [lmap pattern $patterns {format $pattern $n}]
    set region [odb::dbRegion_create $block $area]
    $region setRegionType INCLUSIVE
    lassign [dict get $areas $area] x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $area]
    set count 0
    foreach inst [$block getInsts] {
      foreach pattern $members {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          incr count
          break
        }
      }
    }
    if {$count == 0} {
      utl::error FLW 33 "no cell matches $members for the $area region"
    }
    utl::info FLW 34 "$count cells held to the $area region"
  }
}

# The rest of the south strip stays closed during global placement, as the
# north strip's logic otherwise spills into it through the channels, far from
# every clock tap. The place stage opens it with the regions.
set edges [list $partition_left]
foreach n {0 1 2 3} {
  lassign [dict get $areas south$n] left bottom right top
  lappend edges $left $right
}
lappend edges $core_right
foreach {left right} $edges {
  create_blockage -region [list $left $core_bottom $right $partition_bottom]
}

# CLOCK TRUNKS
# The trunks stand before placement, so that placement works round them. The
# partitions' clk_cfg pins hang on their drops now. The other sinks stay on the
# port until the tree stage hangs each on its nearest tap, where the tree
# builder balances the partitions' clk_core pins by their models' insertion.
proc trunk_row {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [dbu $x] || [$box xMax] < [dbu $x]} {
      continue
    }
    set distance [expr {abs([$box yMin] - [dbu $y])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    utl::error FLW 35 "no row at x $x for a trunk buffer"
  }
  return [lindex $best 1]
}

proc trunk_buffer {name x y input} {
  global trunk_buffer site_width
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $trunk_buffer]
  set row [trunk_row $x $y]
  set origin [microns [[$row getBBox] xMin]]
  set left [expr {$origin + [snap_down [expr {$x - [microns [$master getWidth]] / 2.0 - $origin}] $site_width]}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation [dbu $left] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

set corridors {}
foreach n {0 1 2 3} {
  lappend corridors [expr {([microns [[[lindex $even_banks $n] getBBox] xMax]] + [microns [[[lindex $odd_banks $n] getBBox] xMin]]) / 2.0}]
}
set spine_centre [expr {([lindex $corridors 1] + [lindex $corridors 2]) / 2.0}]
set spine_sides [list west [expr {([lindex $corridors 0] + [lindex $corridors 1]) / 2.0}] \
                      east [expr {([lindex $corridors 2] + [lindex $corridors 3]) / 2.0}]]
foreach {clock row} $trunk_clocks {
  set y [expr {$north_strip_bottom + $row * $row_height}]
  set pin_x [snap_down [expr {$spine_centre + [dict get $trunk_pin_offset $clock]}] $track_pitch_x]
  place_pin -pin_name $clock -layer $pin_layer_vertical -location [list $pin_x $die_height] -pin_size {0.2 0.72} \
    -force_to_die_boundary
  set port_net [[$block findBTerm $clock] getNet]
  set spine [trunk_buffer ${clock}_trunk_root $pin_x $y $port_net]
  foreach {side x} $spine_sides {
    set feed($side) [trunk_buffer ${clock}_trunk_$side $x $y $spine]
  }
  set centre_feed [trunk_buffer ${clock}_trunk_centre [expr {$spine_centre + $trunk_centre_offset}] $y $spine]
  trunk_buffer ${clock}_trunk_tapc [expr {$spine_centre + $trunk_centre_offset + $trunk_tap_offset * 2}] $y $centre_feed
  foreach n {0 1 2 3} {
    set corridor [lindex $corridors $n]
    set branch $feed([expr {$n < 2 ? "west" : "east"}])
    trunk_buffer ${clock}_trunk_tap$n [expr {$corridor + $trunk_tap_offset}] $y $branch
    if {$n == 0} {
      set west_feed [trunk_buffer ${clock}_trunk_westfeed [expr {$corridor + $trunk_west_feed_offset}] $y $branch]
      trunk_buffer ${clock}_trunk_tapw [expr {($core_left + $partition_left) / 2.0}] \
        [expr {($core_bottom + $core_top) / 2.0 + $row * $row_height}] $west_feed
    }
    if {$clock ne "clk_cfg"} {
      continue
    }
    set pin [[lindex $partitions $n] findITerm $clock]
    set drop [trunk_buffer ${clock}_trunk_drop$n [expr {$corridor + $trunk_drop_offset}] $y $branch]
    set drop [trunk_buffer ${clock}_trunk_foot$n [expr {[microns [[[lindex $partitions $n] getBBox] xMin]] - $trunk_foot_gap}] \
                [microns [[$pin getBBox] yMin]] $drop]
    $pin disconnect
    $pin connect $drop
  }

  # The tree builder takes over each tap's net, and may buffer it at its
  # driver. The rest stays as built, so that repair leaves the trunk wires
  # unbuffered.
  foreach inst [$block getInsts] {
    if {[string match ${clock}_trunk_* [$inst getName]] && ![string match *_tap* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
  utl::info FLW 36 [format "%s trunk: root at %.2f, spine buffers at %.2f and %.2f, taps at the corridors %s" \
    $clock $pin_x [dict get $spine_sides west] [dict get $spine_sides east] [lmap x $corridors {format %.2f $x}]]
}

# PINS
foreach {edge stretch patterns} $top_pins {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    utl::error FLW 32 "no port matches $patterns"
  }
  switch -glob $stretch {
    edge {set span [list $core_bottom $core_top]}
    centre {set span [list [expr {$north_centre - $top_centre_span / 2.0}] [expr {$north_centre + $top_centre_span / 2.0}]]}
    u_channel* {
      set box [[find_macro [lindex $top_partition 0] $stretch] getBBox]
      set span [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  constrain_pins $names $edge {*}$span
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $corner_keepout

# GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width_top1 -pitch $strap_pitch_top1 -offset [expr {$strap_pitch_top1 / 2.0}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width_top2 -pitch $strap_pitch_top2 -offset [expr {$strap_pitch_top2 / 2.0}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The partitions bring their supply up to TopMetal1, where the top's
# TopMetal2 straps cross it.
define_pdn_grid -name partition_grid -macro -cells [lindex $top_partition 0] -voltage_domains CORE -halo 0 -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram_grid -macro -cells [join $sram_cells |] -voltage_domains CORE -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $strap_width_metal5 -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

# CHECKS
set_routing_layers -signal $top_signal_layers
check_macros
check_supplies
save_stage $stage_dir $design
