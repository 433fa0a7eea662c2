set sdc_mode shift
source [file join [file dirname [info script]] rugao_tpg.common.sdc]
