set mode func
set all_stopped_clock clk_cfg
source [file join [file dirname [info script]] sync_channel.sdc]
