set sdc_mode abstract
source [file join [file dirname [info script]] tpg_partition.common.sdc]
