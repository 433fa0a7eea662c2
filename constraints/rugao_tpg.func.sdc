set sdc_mode func
source [file join [file dirname [info script]] rugao_tpg.common.sdc]
