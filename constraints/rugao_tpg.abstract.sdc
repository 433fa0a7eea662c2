set sdc_mode abstract
source [file join [file dirname [info script]] rugao_tpg.common.sdc]
