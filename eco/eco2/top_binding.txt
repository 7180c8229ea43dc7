# port                  bits   kind                 released cell or port, and for views the loads taken over
clk_core                -      port                 clk_core
rst_core_n              -      shared               u_readout.now[0]$*  RESET_B
clk_cfg                 -      port                 clk_cfg
rst_cfg_n               -      shared               u_ring_node.u_stopped_sync.meta$*  RESET_B
test_mode               -      port                 test_mode

# readout schedule
now[{i}]                0:11   register             u_readout.now[{i}]$*
delay[{i}]              0:11   register             u_readout.delay[{i}]$*
boundary                -      register             u_symbol_counter.boundary$*
boundary_placed         -      register             u_symbol_counter.boundary_placed$*
start_time[{i}]         0:35   register             u_readout.start_time[{i//12}][{i%12}]$*
queue_count[{i}]        0:1    register             u_readout.queue_count[{i}]$*
start_time_next[{i}]    0:35   next_state           u_readout.start_time[{i//12}][{i%12}]$*
queue_count_next[{i}]   0:1    next_state           u_readout.queue_count[{i}]$*
head_time[{i}]          0:11   view                 u_readout.start_time[0][{i}]$*  include u_readout.*
count_seen[{i}]         0:1    view                 u_readout.queue_count[{i}]$*  include u_readout.*
boundary_seen           -      view                 u_symbol_counter.boundary$*  include u_readout.*

# channel power
pm_req[{i}]             0:3    port                 pm_req[{i}]
stop_req_released[{i}]  0:3    released_next_state  u_power{i}.stop_req$*
state[{i}]              0:11   register             u_power{i//3}.state[{i%3}]$*
gate_opened[{i}]        0:3    register             u_power{i}.u_gate_sync.q$*
stop_req_next[{i}]      0:3    next_state           u_power{i}.stop_req$*

# aligners: every load of a stop request but the partition's pin and the sequencer's own logic
no_stop                 0:3    view                 u_power{i}.stop_req$*  exclude u_channel{i} u_power{i}.*

# all_stopped: the partitions' pins and the ring node's synchronizer take the synchronized level
all_stopped             -      register             all_stopped$*
all_stopped_cfg         -      view_pin             u_channel0  all_stopped  include u_channel* u_ring_node.u_stopped_sync.meta$*
