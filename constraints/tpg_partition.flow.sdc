set sdc_mode flow
source [file join [file dirname [info script]] tpg_partition.common.sdc]
