set sdc_mode func
source [file join [file dirname [info script]] tpg_partition.common.sdc]
