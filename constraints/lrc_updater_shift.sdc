set sdc_mode shift
source [file join [file dirname [info script]] lrc_updater.sdc]
