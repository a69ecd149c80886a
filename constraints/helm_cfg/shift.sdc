# helm_cfg scan shift
set sdc_mode shift
source [file join [file dirname [info script]] helm_cfg.sdc]
