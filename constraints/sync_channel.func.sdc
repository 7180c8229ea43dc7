set mode func
source [file join [file dirname [info script]] sync_channel.sdc]
