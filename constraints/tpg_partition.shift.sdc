set sdc_mode shift
source [file join [file dirname [info script]] tpg_partition.common.sdc]
