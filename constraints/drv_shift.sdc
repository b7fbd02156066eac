set ::drv_mode shift
source [file join [file dirname [info script]] drv.sdc]
