source [file join [file dirname [info script]] scan_chains.tcl]

# CLOCKS
if {$mode eq "func"} {
  set sample_period 9.765625
  set core_period 10.0
} else {
  set sample_period 40.0
  set core_period 40.0
}
set cfg_period 40.0

# The root gates u_clock_gate0..3 carry clk_smpN on into the partitions. The timer traces the clock through the
# integrated gate cell, so no generated clock is created there.
foreach n {0 1 2 3} {
  create_clock -name clk_smp$n -period $sample_period [get_ports clk_smp$n]
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
set test_value [expr {$mode eq "shift" ? 1 : 0}]

# test_mode is static: high only in scan test, where it opens every root gate and bypasses the reset synchronizers.
set_case_analysis $test_value [get_ports test_mode]

# scan_en is held high while the chains shift and low in functional mode.
set_case_analysis $test_value [get_ports scan_en]

# LOADS
set_load 0.015 [all_outputs]

# DRIVERS
# Left out where the timing views are written (::timing_views set to 1), because a driver on a clock port would be
# counted into every arc of the view.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl

if {$mode eq "func"} {
  set sample_budget 4.4
  set bus_budget 4.0
  set ready_budget 5.0
  set power_budget 4.5
  set ring_budget 20.0
} else {
  set sample_budget 10.0
  set bus_budget 10.0
  set ready_budget 10.0
  set power_budget 10.0
  set ring_budget 10.0
}

# SAMPLE CLOCKS
foreach n {0 1 2 3} {
  set outside [at_mean_arrival clk_smp$n]

  # samples
  set inputs [get_ports "smp${n}_i\[*\] smp${n}_q\[*\] smp${n}_valid"]
  set_input_delay {*}$outside -max $sample_budget $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
}

# CORE CLOCK
set outside [at_mean_arrival clk_core]

# output bus
set outputs [get_ports {out_data[*] out_valid out_mask[*] out_symbol[*]}]
set_output_delay {*}$outside -max $bus_budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
set_input_delay {*}$outside -max $ready_budget [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# power manager
set_input_delay {*}$outside -max $power_budget [get_ports {pm_req[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {pm_req[*]}]
set_output_delay {*}$outside -max $power_budget [get_ports {pm_ack[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {pm_ack[*]}]

# RING CLOCK
set outside [at_mean_arrival clk_cfg]

# register ring
set inputs [get_ports {ring_in_valid ring_in_data[*]}]
set outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside -max $ring_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $ring_budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# SCAN CHAINS
# A chain's pins get a quarter of its clock's period, which is the 10 ns budget in shift. In functional mode the
# chains carry nothing, but the last flop of each still drives its scan_out.
foreach clock [lsort -unique $top_chain_clocks] {
  set outside [at_mean_arrival $clock]
  set budget [expr {[get_property [get_clocks $clock] period] / 4.0}]
  foreach bit [lsearch -all $top_chain_clocks $clock] {
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$bit\]"]
  }
}

# CHIP RESET
set asynchronous_bound 9.7

# rst_n asserts asynchronously. It is bounded to the reset synchronizers (in shift through their bypass to every
# reset pin) instead of taking a port budget.
set_max_delay -ignore_clock_latency $asynchronous_bound -from [get_ports rst_n]

# No hold check from the asynchronous reset.
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
set crossings {clk_core clk_cfg clk_cfg clk_core}
foreach n {0 1 2 3} {
  lappend crossings clk_core clk_smp$n clk_smp$n clk_core
}

foreach {from to} $crossings {
  # Asynchronous pair. The bound lies under the shortest period, so a Gray-coded or handshake word settles within one
  # cycle of either clock.
  set_max_delay -ignore_clock_latency $asynchronous_bound -from [get_clocks $from] -to [get_clocks $to]

  # No hold check across an asynchronous pair.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
