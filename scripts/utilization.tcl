source [file join [file dirname [info script]] common.tcl]
set design $::env(DESIGN)
set def $::env(DEF)

set utilization_limit 54.0        ;# percent, routed partition
set channel_limit 40.0            ;# um, between partitions

require_files [list $def]

read_lef $tech_lef
read_lef $cell_lef
foreach cell $sram_cells {
  read_lef $sram_dir/lef/$cell.lef
}
if {$design eq "ditchling_sync"} {
  read_lef $::env(PARTITION_LEF)
}
read_def $def
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  judge 0 "$def holds no $design"
  finish
}
set unit [$block getDbUnitsPerMicron]

proc box_of {box} {
  global unit
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $unit}}
}

# Area of the union of rectangles, on the grid of their own edges.
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set area [expr {$area + ([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
          break
        }
      }
    }
  }
  return $area
}

set macros {}
set cell_area 0.0
set cell_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isPad]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  incr cell_count
}

judge [expr {$unplaced == 0}] "$unplaced of $cell_count standard cells unplaced"

# PARTITION UTILIZATION
# Standard cells of every kind count, fill and decap cells (spacers) do not.
if {$design eq "sync_channel"} {
  lassign [box_of [$block getCoreArea]] cx0 cy0 cx1 cy1
  set blocked {}
  foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend blocked [list [expr {max($x0 - $macro_halo, $cx0)}] [expr {max($y0 - $macro_halo, $cy0)}] \
                          [expr {min($x1 + $macro_halo, $cx1)}] [expr {min($y1 + $macro_halo, $cy1)}]]
  }
  set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $blocked]}]
  if {$cell_count == 0 || $free <= 0.0} {
    judge 0 "no standard cells or no free core in $def"
    finish
  }
  set utilization [expr {100.0 * $cell_area / $free}]
  judge [expr {$utilization <= $utilization_limit}] \
    [format "utilization %.2f%% of %.0f um2 outside %d macros and halos (%d cells, %.0f um2), limit %.1f%%" \
       $utilization $free [llength $macros] $cell_count $cell_area $utilization_limit]
  finish
}

# CHANNELS BETWEEN PARTITIONS
# Each partition faces its east neighbour across one channel. A channel
# that a memory or other macro reaches into lies beside it and is not held
# to the limit.
set partitions {}
set others {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "sync_channel"} {
    lappend partitions [concat [box_of [$inst getBBox]] [list [$inst getName]]]
  } else {
    lappend others [box_of [$inst getBBox]]
  }
}
set partitions [lsort -real -index 0 $partitions]
judge [expr {[llength $partitions] == 4}] "[llength $partitions] partitions in $def, 4 expected"

set channels 0
foreach west $partitions {
  lassign $west wx0 wy0 wx1 wy1 west_name
  set east ""
  foreach other $partitions {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 >= $wx1 && $oy0 < $wy1 && $wy0 < $oy1 && ($east eq "" || $ox0 < [lindex $east 0])} {
      set east $other
    }
  }
  if {$east eq ""} {
    continue
  }
  lassign $east ex0 ey0 ex1 ey1 east_name
  incr channels
  set strip [list $wx1 [expr {max($wy0, $ey0)}] $ex0 [expr {min($wy1, $ey1)}]]
  set beside 0
  foreach box $others {
    lassign $box x0 y0 x1 y1
    if {$x0 < [lindex $strip 2] && [lindex $strip 0] < $x1 && $y0 < [lindex $strip 3] && [lindex $strip 1] < $y1} {
      set beside 1
    }
  }
  set width [expr {$ex0 - $wx1}]
  if {$beside} {
    puts [format "ok    channel %s to %s %.2f um, beside a macro, excepted" $west_name $east_name $width]
  } else {
    judge [expr {$width <= $channel_limit}] [format "channel %s to %s %.2f um, limit %.1f um" $west_name $east_name $width $channel_limit]
  }
}
judge [expr {$channels == [llength $partitions] - 1 && $channels > 0}] "$channels channels between [llength $partitions] partitions"
finish
