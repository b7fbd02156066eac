set ::drv_mode func
source [file join [file dirname [info script]] drv.sdc]
