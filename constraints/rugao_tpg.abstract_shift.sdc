set sdc_mode abstract_shift
source [file join [file dirname [info script]] rugao_tpg.common.sdc]
