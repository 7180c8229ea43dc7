set mode shift
source [file join [file dirname [info script]] sync_channel.sdc]
