# helm_cfg functional mode
set sdc_mode func
source [file join [file dirname [info script]] helm_cfg.sdc]
