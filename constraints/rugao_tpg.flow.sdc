set sdc_mode flow
source [file join [file dirname [info script]] rugao_tpg.common.sdc]
