set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach cell $sram_cells {
  read_lef $sram_dir/lef/$cell.lef
}
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

# Supply straps hide the cells at this scale.
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
