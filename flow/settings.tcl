# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_settings $platform_dir/setRC.tcl
set sram_cells {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set site CoreSite
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CORNERS
# Library suffixes of each corner, standard cells and memories. The
# extraction rules are nominal, and the slow and fast corners scale their
# capacitance as sign-off does.
set corner_cells {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_srams {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
set repair_corners {slow fast}
set report_corners {slow typ fast}

# THREADS
set thread_count 4

# FLOORPLAN, BOTH LEVELS
set manufacturing_grid 0.005
set target_utilization 54.0      ;# percent, routed, outside macros and halos
set growth_allowance 8.0         ;# percent of the placed cell area, for tree and repair cells
set macro_halo 10.0
set core_margin 4.8              ;# die edge to rows, west and east; one row south and north
set logic_rows 10                ;# at least, below the tallest memory
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch 4.0
set corner_keepout 10.0

# Tracks on the cells' 0.48 um grid. The platform's Metal1 to Metal5 tracks miss it.
set track_pitch_x 0.48
set track_pitch_y 0.42

# FLOORPLAN, PARTITION
set channel_corridor 190.0
set channel_delay_line {RM_IHPSG13_2P_1024x32_c2_bm_bist *u_delay_line*}
set channel_history {RM_IHPSG13_2P_256x32_c2_bm_bist *u_history*}
set channel_facing south         ;# side of the memories that holds their pins
set channel_signal_layers Metal2-Metal5
set channel_supply_layer TopMetal1

# Pins by edge and stretch: the whole edge, the corridor between the
# memories, or the part of a side edge that no memory lies beside.
set channel_pins {
  bottom edge     {smp_i* smp_q* smp_valid clk_smp rst_smp_n test_mode scan_en scan_in* scan_out*}
  top    corridor {pair_valid pair_ready pair_data* pair_first stop_req stop_done locked all_stopped clk_core rst_core_n}
  left   clear    {ring_in_valid ring_in_data* clk_cfg rst_cfg_n}
  right  clear    {ring_out_valid ring_out_data*}
}

# FLOORPLAN, TOP
set top_south_strip 30.24        ;# eight rows
set top_north_strip 90.72        ;# 24 rows
set top_west_column 150.0
set top_channel_gap 40.0         ;# at most, between partitions
set top_bank_even {RM_IHPSG13_2P_1024x32_c2_bm_bist *u_bank_even%d*}
set top_bank_odd {RM_IHPSG13_2P_1024x32_c2_bm_bist *u_bank_odd%d*}
set top_partition {sync_channel u_channel%d}
set top_aspect_ratio 4.0         ;# at least, width over height
set top_centre_span 600.0
set top_gate_span 120.0
set top_facing north
set top_signal_layers Metal2-TopMetal1
set top_supply_layer TopMetal2

# Cells held to a strip of the top, by instance pattern. The west column
# holds the ring node, the channels' power control and the cfg reset
# synchronizer, the south strip below partition N's sample clock pin its clock
# gate and gate control, and the middle of the north strip the core reset
# synchronizer. The gate's short nets keep the tree builder's balance of the
# gate's flops against the partition close to the routed one.
set top_regions {
  west          {u_ring_node.* u_power?.* u_cfg_reset.*}
  south         {u_gate%d.* u_gate_reset%d.* u_clock_gate%d.*}
  north_centre  {u_core_reset.*}
}

# Pins by edge and stretch: below or above partition N, the middle of
# the north edge, or the whole edge. The clock pins stand over their
# trunks' roots (CLOCK TRUNKS below).
set top_pins {}
foreach n {0 1 2 3} {
  set scan_bits [concat [expr {8 + $n}] [lmap bit {12 13 14 15 16 17 18 19} {expr {8 * $n + $bit}}]]
  set south [concat smp${n}_i* smp${n}_q* smp${n}_valid clk_smp$n [lmap bit $scan_bits {string cat scan_in\[$bit\]}] [lmap bit $scan_bits {string cat scan_out\[$bit\]}]]
  set north {}
  for {set bit [expr {64 * $n}]} {$bit < 64 * $n + 64} {incr bit} {
    lappend north out_data\[$bit\]
  }
  lappend top_pins bottom u_channel$n $south top u_channel$n $north
}
lappend top_pins top centre {out_valid out_ready out_mask* out_symbol*}
lappend top_pins left edge [concat ring_* pm_* rst_n test_mode scan_en [lmap bit {0 1 2 3 4 5 6 7} {string cat scan_in\[$bit\]}] [lmap bit {0 1 2 3 4 5 6 7} {string cat scan_out\[$bit\]}]]

# GRID
set rail_width 0.44
set strap_width_metal5 2.0
set strap_width_top1 2.2
set strap_pitch_top1 75.6
set strap_width_top2 4.0
set strap_pitch_top2 75.6
set sram_strap_pitch 20.0

# SCAN
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set chain_limit 500
set buffer_cells {sg13g2_buf_* sg13g2_dlygate*}
set inverter_cells {sg13g2_inv_*}
set tie_cells sg13g2_tie*

# A synchronizer's first stage is the register meta in sync_bit and reset_sync.
set sync_first_stage_patterns {*.meta *.meta$* */meta */meta$*}

# The clock of each chain comes from the constraints, by bit of scan_in.
source [file join [file dirname [info script]] .. constraints scan_chains.tcl]
set channel_chains $channel_chain_clocks
set top_chains [lrange $top_chain_clocks 0 11]

# PLACE
set place_density 0.62
if {[info exists ::env(PLACE_DENSITY)]} {
  set place_density $::env(PLACE_DENSITY)
}
set max_wire_length 600.0        ;# longest unbuffered wire, um
set placed_slack_share 0.05      ;# worst placed slack may miss by this share of the period
set port_buffer sg13g2_buf_4
set place_setup_margin 0.5       ;# ns kept in hand for the tree and the routes

# CLOCK TREE
set cts_cluster_size 8           ;# the cells' fanout limit binds the leaves too
# At 800 um the top's trunk buffers stood unevenly and the builder padded the near branches with chains of delay
# buffers (clk_core 2.5 to 2.9 ns at the tree); at 400 um the same placement gave 2.05 to 2.41 ns.
set cts_buffer_distance {sync_channel 300.0 ditchling_sync 400.0}
set cts_root_buffer {sync_channel {} ditchling_sync sg13g2_buf_16}   ;# the top's roots drive millimetres
set cts_max_skew {sync_channel 0.15 ditchling_sync 0.2}   ;# the domains may spread 0.6 ns over both levels
set cts_setup_margin 0.2

# The platform estimates clock wires at 2.5 ohm/um, which suits short nets on
# Metal2 and Metal3. The top's long clock nets run on Metal4 and above, and
# with that estimate the tree builder balanced the far branches about 0.3 ns
# early once routed.
set cts_clock_wire_layer {sync_channel {} ditchling_sync Metal4}

# CLOCK TRUNKS, TOP
# clk_core and clk_cfg are built before placement, symmetric about the middle
# of the four corridors: a root under the pin, a spine buffer over the bank
# pair between partitions 0 and 1 and between 2 and 3, and a tap at each
# corridor, from which the tree builder grows. The readout's output stage and
# the banks' read registers gather in the gap between the middle bank pair, so
# a tap beside the root serves them. The west column's sinks have a tap of
# their own in its middle, fed from beside the first corridor's tap.
# clk_cfg enters at the north centre, as from the west edge its tree cannot
# reach the far partition within the insertion limit. Its partitions' pins lie
# on their west edges, so each has a drop beside its tap that feeds a foot
# buffer in the channel by the pin. Rows count up from the north strip's first
# row, and offsets from the corridor's middle.
set trunk_clocks {clk_core 4 clk_cfg 12}
set trunk_pin_offset {clk_core -9.6 clk_cfg 9.6}
set trunk_buffer sg13g2_buf_16
set trunk_tap_offset 10.0
set trunk_centre_offset 30.0
set trunk_drop_offset -10.0
set trunk_west_feed_offset -30.0
set trunk_foot_gap 20.0          ;# foot buffer to the partition's west edge
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set gate_buffer sg13g2_buf_8
set tap_pad_cell sg13g2_buf_4
set tap_pad_step 0.08           ;# ns, about one pad buffer at the slow corner

# At the top, the clock nets that reach no register or macro form the
# trunks: east-west on Metal5 and north-south on TopMetal1, at double
# width and spacing.
set top_clock_layers Metal5-TopMetal1
set trunk_rule {-width *2 -spacing *2}

# The memories' hold times spread widely over the corners. At the top the
# routed clock trunks lose about 0.1 ns of hold against the estimates.
set hold_margin {sync_channel 0.1 ditchling_sync 0.2}

# Insertion delay of each level, ns. The top's count through the hierarchy,
# the partition's own tree included.
set insertion_budgets {
  sync_channel   {clk_smp 3.0 clk_core 0.7 clk_cfg 1.0}
  ditchling_sync {clk_smp0 4.6 clk_smp1 4.6 clk_smp2 4.6 clk_smp3 4.6 clk_core 2.7 clk_cfg 4.6}
}

# ROUTE
set route_setup_margin 0.1
set route_congestion_iterations 100

# Tracks are taken off the lower layers, so that detailed routing finds
# room and Metal2 stays clear for pin access. The top's north strip needs
# a little more of Metal3, and Metal5 carries its clock trunks.
set route_adjustments {
  sync_channel   {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
  ditchling_sync {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.05 TopMetal1 0.15}
}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set antenna_rounds 3             ;# repair and detailed routing again after the first detailed route
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
