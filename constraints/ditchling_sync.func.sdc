set mode func
source [file join [file dirname [info script]] ditchling_sync.sdc]
