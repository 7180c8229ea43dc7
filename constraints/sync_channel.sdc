source [file join [file dirname [info script]] scan_chains.tcl]

# all_stopped is a clk_core level in release 1.2 and earlier, and a clk_cfg level from the top's synchronizer in ECO 2.
if {![info exists all_stopped_clock]} {
  set all_stopped_clock clk_core
}

# CLOCKS
if {$mode eq "func"} {
  set sample_period 9.765625
  set core_period 10.0
} else {
  set sample_period 40.0
  set core_period 40.0
}
set cfg_period 40.0

create_clock -name clk_smp -period $sample_period [get_ports clk_smp]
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

# test_mode is static: high only in scan test, where reset_sync passes rst_smp_n straight through.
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
# Split from the top's budgets. Samples and scan pins come straight from top pins in the south strip below the
# partition, so the partition sees the top's budget plus 0.6 ns for the strip's buffer and wire, and keeps the rest.
# The clk_core ports meet a top register and the ring ports the next ring node, so those periods are split evenly.
source /opt/signoff/sdc.tcl

set strip 0.6
if {$mode eq "func"} {
  set sample_budget [expr {4.4 + $strip}]
} else {
  set sample_budget [expr {10.0 + $strip}]
}
# The clk_core ports keep the functional half period in shift too, because stop_req (and all_stopped where it is a
# clk_core level) also enter synchronizers within the 9.7 ns crossing bound, which counts the input delay.
set core_budget 5.0
set ring_budget [expr {$cfg_period / 2.0}]

# SAMPLE CLOCK
set outside [at_mean_arrival clk_smp]

# samples
set inputs [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}$outside -max $sample_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# CORE CLOCK
set outside [at_mean_arrival clk_core]

# read side and control
set inputs [get_ports [concat {rst_core_n pair_ready stop_req} [expr {$all_stopped_clock eq "clk_core" ? "all_stopped" : ""}]]]
set outputs [get_ports {pair_valid pair_data[*] pair_first stop_done locked}]
set_input_delay {*}$outside -max $core_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $core_budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# RING CLOCK
set outside [at_mean_arrival clk_cfg]

# register ring
set inputs [get_ports [concat {rst_cfg_n ring_in_valid ring_in_data[*]} [expr {$all_stopped_clock eq "clk_cfg" ? "all_stopped" : ""}]]]
set outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside -max $ring_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $ring_budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# SCAN CHAINS
# A chain's pins get a quarter of its clock's period, the 10 ns budget in shift, plus the south strip.
foreach clock [lsort -unique $channel_chain_clocks] {
  set outside [at_mean_arrival $clock]
  set budget [expr {[get_property [get_clocks $clock] period] / 4.0 + $strip}]
  foreach bit [lsearch -all $channel_chain_clocks $clock] {
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$bit\]"]
  }
}

# SAMPLE RESET
# rst_smp_n asserts asynchronously and is bounded to reset_sync (in shift through its bypass to every reset pin).
# The partition keeps 5.0 ns of the 9.7 ns bound, and the top the rest for the channel_power register and its wire
# from the west column.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports rst_smp_n]

# No hold check from the asynchronous reset.
set_false_path -hold -from [get_ports rst_smp_n]

# CROSSINGS
set asynchronous_bound 9.7
set crossings {
  clk_smp  clk_core
  clk_core clk_smp
  clk_cfg  clk_smp
  clk_smp  clk_cfg
  clk_core clk_cfg
}

foreach {from to} $crossings {
  # Asynchronous pair. The bound lies under the shortest period, so a Gray-coded or handshake word settles within one
  # cycle of either clock.
  set_max_delay -ignore_clock_latency $asynchronous_bound -from [get_clocks $from] -to [get_clocks $to]

  # No hold check across an asynchronous pair.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
