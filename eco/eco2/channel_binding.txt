# port                  bits   kind                 released cell or port, and for views the loads taken over
clk_smp                 -      port                 clk_smp
rst_smp_n               -      shared               u_peak.peak_valid$*  RESET_B

# peak detector: the new hold replaces the released register
wait_for_zero_next      -      released_next_state  u_peak.wait_for_zero$*
wait_for_zero           -      view                 u_peak.wait_for_zero$*

# channel control
stopping                -      register             u_control.u_stop_sync.q$*
locked                  -      register             u_flywheel.locked$*
locked_seen             -      view                 u_flywheel.locked$*  include u_strip.* u_control.*  exclude u_control.u_locked_sync.*
