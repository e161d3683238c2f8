set sdc_mode func
source [file join [file dirname [info script]] lrc_updater.sdc]
