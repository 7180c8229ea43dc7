set mode shift
source [file join [file dirname [info script]] ditchling_sync.sdc]
