lassign $argv top sdc out
set sources [lrange $argv 3 end]

# LIBRARIES
set libraries $::env(SLOW_LIBRARIES)
foreach library $libraries {
  read_liberty $library
}
read_lef -tech $::env(TECH_LEF)

# CELLS LEFT TO THE LAYOUT
# Scan flops are swapped in by the layout flow, and clock gates come only from the RTL.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# SETTINGS
set_thread_count 4

# Registers keep their names and polarity, so that the layout can be proved register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
if {$top eq "ditchling_sync"} {
  read_rtl -top $top -blackbox sync_channel $sources
} else {
  read_rtl -top $top $sources
}

# Modules stay only as name prefixes of their cells; logic is still optimised across their borders.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
file mkdir $out
file delete -force $out/stages
synthesize -stages $out/stages

# NETLIST AND REFERENCE
write_netlist -flat -paths $out/synth.v
write_reference -findings $out/ref.findings $out/ref.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_path_count 20 -format end > $out/endpoints.txt
report_checks -group_path_count 5 > $out/paths.txt

# CELLS BY INSTANCE
set counts [dict create]
set cells [dict create]
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^  (\S+) \\?(\S+) +\($} $line -> cell name]} continue
  set instance [lindex [split $name .] 0]
  if {$instance eq $name && [llength [get_lib_cells -quiet $cell]]} {
    set instance $top
  }
  dict incr counts $instance
  dict lappend cells $instance $cell
}
close $netlist

set report [open $out/cells_by_instance.txt w]
puts $report [format "%-24s %8s %14s" instance cells area_um2]
set total_count 0
set total_area 0.0
foreach instance [lsort [dict keys $counts]] {
  set area 0.0
  foreach cell [dict get $cells $instance] {
    set library_cell [get_lib_cells -quiet $cell]
    if {[llength $library_cell]} {
      set area [expr {$area + [get_property $library_cell area]}]
    }
  }
  puts $report [format "%-24s %8d %14.1f" $instance [dict get $counts $instance] $area]
  incr total_count [dict get $counts $instance]
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-24s %8d %14.1f" total $total_count $total_area]
close $report

# EQUIVALENCE JOB
# The checker runs from the folder above this one and refuses paths through links, so the job names its inputs
# relative to that folder.
set clocks {}
foreach clock [all_clocks] {
  lappend clocks '[get_full_name [lindex [get_property $clock sources] 0]]'
}
set findings [open $out/ref.findings]
set unknowns [regexp -line {^(x|undriven|full_case|parallel_case) } [read $findings]]
close $findings
set folder [file tail $out]
set job [open $out/equiv.yaml w]
puts $job "input_paths:"
puts $job "  - \['$folder/ref.v', '$folder/ref.v.boxes'\]"
puts $job "  - \['$folder/synth.v', '$folder/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['[join $libraries "', '"]'\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {$unknowns ? "dont_care" : "free"}]"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks ", "]\]"
puts $job "control_rule: off"
puts $job "hints: \['$folder/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 1800"
puts $job "report_json: '$folder/equiv_report.json'"
close $job
