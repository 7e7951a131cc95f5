set memctl_mode func
source [file join [file dirname [info script]] memctl.sdc]
